// Gray-pointer FIFO between two unrelated clocks.
// Storage is a flop array written on wclk and read on rclk behind the
// synchronized write pointer. The read side has an output register, so rvalid
// and rdata come straight from flops. Each reset holds its own pointer at zero.

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wclk,
  input  logic             wreset,
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,

  input  logic             scan_en,

  input  logic             rclk,
  input  logic             rreset,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [PTR_W-1:0] wbin;
  logic [PTR_W-1:0] wgray;
  logic [PTR_W-1:0] rgray_wclk;
  logic [PTR_W-1:0] wbin_next;
  logic [PTR_W-1:0] wgray_next;
  logic [PTR_W-1:0] full_gray;
  logic             wready_q;
  logic             push;

  logic [PTR_W-1:0] rbin;
  logic [PTR_W-1:0] rgray;
  logic [PTR_W-1:0] wgray_rclk;
  logic [PTR_W-1:0] rbin_next;
  logic             rvalid_q;
  logic [WIDTH-1:0] rdata_q;
  logic             empty;
  logic             pop;

  // write side
  assign push = wvalid && wready_q;
  assign wbin_next = wbin + PTR_W'(push);
  assign wgray_next = wbin_next ^ (wbin_next >> 1);
  assign full_gray = rgray_wclk ^ (PTR_W'(3) << (PTR_W - 2));
  assign wready = wready_q;

  always_ff @(posedge wclk) begin
    if (wreset) begin
      wbin <= '0;
      wgray <= '0;
      wready_q <= 1'b0;
    end else begin
      wbin <= wbin_next;
      wgray <= wgray_next;
      wready_q <= (wgray_next != full_gray);
    end
  end

  // storage slots, one clock gate each
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic [WIDTH-1:0] slot_data;

    clock_gate u_slot_gate (
      .clk         (wclk),
      .enable      (push && wbin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= wdata;
    end

    assign mem[slot] = slot_data;
  end

  sync_2ff #(.WIDTH(PTR_W)) u_rgray_sync (
    .clk(wclk),
    .d  (rgray),
    .q  (rgray_wclk)
  );

  // read side
  assign empty = (rgray == wgray_rclk);
  assign pop = !empty && (!rvalid_q || rready);
  assign rbin_next = rbin + PTR_W'(pop);

  always_ff @(posedge rclk) begin
    if (rreset) begin
      rbin <= '0;
      rgray <= '0;
      rvalid_q <= 1'b0;
    end else begin
      rbin <= rbin_next;
      rgray <= rbin_next ^ (rbin_next >> 1);
      if (pop) begin
        rvalid_q <= 1'b1;
      end else if (rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // The read select is an AND-OR over the decoded pointer, which synthesis
  // maps to far fewer cells than an indexed read.
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (rbin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(slot)) begin
        head = head | mem[slot];
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (pop) begin
      rdata_q <= head;
    end
  end

  sync_2ff #(.WIDTH(PTR_W)) u_wgray_sync (
    .clk(rclk),
    .d  (wgray),
    .q  (wgray_rclk)
  );

  assign rvalid = rvalid_q;
  assign rdata = rdata_q;

endmodule
