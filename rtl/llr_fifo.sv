// Output FIFO of 512 LLR beats in two 256x64 macros.
// Even beats live in one macro and odd beats in the other, so reads and
// writes alternate between them. A read owns its macro for the cycle, and a
// write that meets it waits one cycle in that macro's holding register. Read
// data lands in a register slice with two spare entries, which covers the
// macro latency at one beat a cycle.

module llr_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [47:0] llr_data,
  output logic [15:0] llr_tag
);

  localparam int CAPACITY = 512;

  // pointers and counts
  logic [8:0]       write_ptr;
  logic [8:0]       read_ptr;
  logic [9:0]       count;
  logic [9:0]       count_next;
  logic [9:0]       committed;
  logic             in_ready_q;
  logic             accept;
  logic             read_issue;
  logic [1:0]       commits;

  // macro ports and holding registers
  logic [1:0]       hold_valid;
  logic [7:0]       hold_addr [2];
  logic [63:0]      hold_data [2];
  logic [1:0]       reading;
  logic [1:0]       incoming;
  logic [1:0]       direct;
  logic [1:0]       to_hold;
  logic [1:0]       writing;
  logic [7:0]       ram_write_addr [2];
  logic [63:0]      ram_wdata [2];
  logic [63:0]      ram_rdata [2];

  // output slice
  logic             inflight;
  logic             inflight_macro;
  logic [63:0]      landing;
  logic             out_valid_q;
  logic [63:0]      out_q;
  logic             out_load;
  logic [63:0]      spare [2];
  logic             spare_write_ptr;
  logic             spare_read_ptr;
  logic [1:0]       spare_count;
  logic             spare_push;
  logic             spare_pop;

  assign accept = in_valid && in_ready_q;
  assign in_ready = in_ready_q;

  // A read is issued only when the slice is sure to have room for it.
  assign read_issue = (committed != 10'd0) && (3'(out_valid_q) + 3'(inflight) + 3'(spare_count) <= 3'd2);

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      reading[macro] = read_issue && (read_ptr[0] == 1'(macro));
      incoming[macro] = accept && (write_ptr[0] == 1'(macro));
      direct[macro] = incoming[macro] && !reading[macro] && !hold_valid[macro];
      to_hold[macro] = incoming[macro] && !direct[macro];
      writing[macro] = direct[macro] || (hold_valid[macro] && !reading[macro]);
      ram_write_addr[macro] = hold_valid[macro] ? hold_addr[macro] : write_ptr[8:1];
      ram_wdata[macro] = hold_valid[macro] ? hold_data[macro] : in_data;
    end
  end

  assign commits = 2'(writing[0]) + 2'(writing[1]);
  assign count_next = count + 10'(accept) - 10'(read_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      committed <= '0;
      hold_valid <= '0;
      in_ready_q <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      count <= count_next;
      committed <= committed + 10'(commits) - 10'(read_issue);
      for (int macro = 0; macro < 2; macro++) begin
        hold_valid[macro] <= to_hold[macro] || (hold_valid[macro] && reading[macro]);
      end
      in_ready_q <= (count_next != 10'(CAPACITY));
    end
  end

  // holding registers, one clock gate each
  for (genvar macro = 0; macro < 2; macro++) begin : g_hold
    logic hold_clk;

    logic [7:0] held_addr;
    logic [63:0] held_data;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (to_hold[macro]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_addr <= write_ptr[8:1];
      held_data <= in_data;
    end

    assign hold_addr[macro] = held_addr;
    assign hold_data[macro] = held_data;
  end

  sram_256x64 u_even (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (reading[0]),
    .write     (writing[0]),
    .read_addr (read_ptr[8:1]),
    .write_addr(ram_write_addr[0]),
    .wdata     (ram_wdata[0]),
    .rdata     (ram_rdata[0])
  );

  sram_256x64 u_odd (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (reading[1]),
    .write     (writing[1]),
    .read_addr (read_ptr[8:1]),
    .write_addr(ram_write_addr[1]),
    .wdata     (ram_wdata[1]),
    .rdata     (ram_rdata[1])
  );

  // output slice
  assign landing = ram_rdata[inflight_macro];
  assign out_load = !out_valid_q || llr_ready;
  assign spare_pop = out_load && (spare_count != 2'd0);
  assign spare_push = inflight && !(out_load && spare_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight <= 1'b0;
      out_valid_q <= 1'b0;
      spare_write_ptr <= 1'b0;
      spare_read_ptr <= 1'b0;
      spare_count <= '0;
    end else begin
      inflight <= read_issue;
      if (out_load) begin
        out_valid_q <= (spare_count != 2'd0) || inflight;
      end
      if (spare_push) begin
        spare_write_ptr <= !spare_write_ptr;
      end
      if (spare_pop) begin
        spare_read_ptr <= !spare_read_ptr;
      end
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop);
    end
  end

  always_ff @(posedge clk) begin
    inflight_macro <= read_ptr[0];
  end

  // The slot under the write pointer is always free when a read lands,
  // so llr_ready stays off the spare write enables.
  for (genvar slot = 0; slot < 2; slot++) begin : g_spare
    logic spare_clk;

    logic [63:0] spare_data;

    clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (inflight && spare_write_ptr == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data <= landing;
    end

    assign spare[slot] = spare_data;
  end

  // llr_ready comes from the port, so the output register keeps its enable
  // mux rather than putting the port on a clock gate's enable.
  always_ff @(posedge clk) begin
    if (out_load && (spare_count != 2'd0 || inflight)) begin
      out_q <= (spare_count != 2'd0) ? spare[spare_read_ptr] : landing;
    end
  end

  // As cmd_ready, gated by the caught pin rather than the whole reset.
  assign llr_valid = out_valid_q && !port_reset;
  assign llr_data = out_q[47:0];
  assign llr_tag = out_q[63:48];

endmodule
