// AXI4 read master for the cell fetch.
// Each burst request becomes one AR transfer, and its lane flags wait in a
// small queue until its last beat comes back. Read data lands in a two-entry
// buffer, so rready can be a flop and the data channel still runs one beat a
// cycle. After a core reset the beats of old bursts are taken and dropped.

module axi_reader
  import t2_demap_pkg::*;
(
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         reset,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  burst_t       req_data,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_mask,
  output logic         beat_last,
  output logic         beat_error
);

  localparam int MAX_OUTSTANDING = 8;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] first_lane;
    logic [1:0] last_lane;
  } lanes_t;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   resp;
    logic         last;
  } rbeat_t;

  // address channel
  logic        ar_valid_q;
  logic [27:0] ar_beat_q;
  logic [3:0]  ar_len_q;
  logic        ar_load;

  // lane flags of outstanding bursts
  lanes_t      lanes [MAX_OUTSTANDING];
  logic [2:0]  lanes_write_ptr;
  logic [2:0]  lanes_read_ptr;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;
  lanes_t      head_lanes;

  // read data buffer
  rbeat_t      buffer [2];
  logic        buffer_write_ptr;
  logic        buffer_read_ptr;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        rready_q;
  logic        accept;
  logic        take;
  rbeat_t      head;

  // drop state after a core reset
  logic        drop_q;
  logic        drop;
  logic        burst_start;
  logic [1:0]  low_lane;
  logic [1:0]  high_lane;

  assign drop = core_reset || drop_q;

  // burst requests
  assign req_ready = !ar_valid_q && (outstanding < 4'(MAX_OUTSTANDING)) && !drop;
  assign ar_load = req_valid && req_ready;

  always_ff @(posedge aclk) begin
    if (reset) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= 1'b1;
    end else if (m_axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_load) begin
      ar_beat_q <= req_data.beat_addr;
      ar_len_q <= req_data.beats_m1;
    end
  end

  assign m_axi_araddr = {ar_beat_q, 4'b0000};
  assign m_axi_arlen = {4'b0000, ar_len_q};
  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;
  // The pin clears the handshake outputs at once and the caught reset keeps
  // them low, because the output flops clear only one edge after the catch.
  assign m_axi_arvalid = ar_valid_q && aresetn && !reset;

  // The lane flags are queued when the request is taken, so the count
  // already covers an address that is still waiting for arready.
  always_ff @(posedge aclk) begin
    if (ar_load) begin
      lanes[lanes_write_ptr] <= '{
        first:      req_data.first,
        last:       req_data.last,
        first_lane: req_data.first_lane,
        last_lane:  req_data.last_lane
      };
    end
  end

  // The select is an AND-OR over the decoded pointer, which synthesis maps
  // to fewer cells than an indexed read.
  always_comb begin
    head_lanes = '0;
    for (int slot = 0; slot < MAX_OUTSTANDING; slot++) begin
      if (lanes_read_ptr == 3'(slot)) begin
        head_lanes = head_lanes | lanes[slot];
      end
    end
  end

  assign outstanding_next = outstanding + 4'(ar_load) - 4'(take && head.last);

  always_ff @(posedge aclk) begin
    if (reset) begin
      lanes_write_ptr <= '0;
      lanes_read_ptr <= '0;
      outstanding <= '0;
    end else begin
      if (ar_load) begin
        lanes_write_ptr <= lanes_write_ptr + 3'd1;
      end
      if (take && head.last) begin
        lanes_read_ptr <= lanes_read_ptr + 3'd1;
      end
      outstanding <= outstanding_next;
    end
  end

  // read data capture
  // The slot under the write pointer is free whenever rready_q is high, so
  // it follows the pins without looking at rvalid.
  assign accept = m_axi_rvalid && rready_q;
  assign head = buffer[buffer_read_ptr];
  assign take = (buffer_count != 2'd0) && (drop || beat_ready);
  assign buffer_count_next = buffer_count + 2'(accept) - 2'(take);

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic slot_clk;
    rbeat_t slot_beat;

    clock_gate u_slot_gate (
      .clk         (aclk),
      .enable      (rready_q && buffer_write_ptr == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_beat <= '{data: m_axi_rdata, resp: m_axi_rresp, last: m_axi_rlast};
    end

    assign buffer[slot] = slot_beat;
  end

  always_ff @(posedge aclk) begin
    if (reset) begin
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr <= 1'b0;
      buffer_count <= '0;
      rready_q <= 1'b0;
      burst_start <= 1'b1;
    end else begin
      if (accept) begin
        buffer_write_ptr <= !buffer_write_ptr;
      end
      if (take) begin
        buffer_read_ptr <= !buffer_read_ptr;
        burst_start <= head.last;
      end
      buffer_count <= buffer_count_next;
      rready_q <= (buffer_count_next != 2'd2);
    end
  end

  assign m_axi_rready = rready_q && aresetn && !reset;

  always_ff @(posedge aclk) begin
    if (reset) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop && (outstanding_next != 4'd0);
    end
  end

  // beat towards requant
  assign low_lane = (burst_start && head_lanes.first) ? head_lanes.first_lane : 2'd0;
  assign high_lane = (head.last && head_lanes.last) ? head_lanes.last_lane : 2'd3;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_mask[lane] = (2'(lane) >= low_lane) && (2'(lane) <= high_lane);
    end
  end

  assign beat_valid = (buffer_count != 2'd0) && !drop;
  assign beat_data = head.data;
  assign beat_last = head.last && head_lanes.last;
  assign beat_error = (head.resp != 2'b00);

endmodule
