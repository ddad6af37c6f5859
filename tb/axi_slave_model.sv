// AXI4 read slave over a sparse DRAM image, answering bursts in order
module axi_slave_model #(
  parameter int SLOTS = 1 << 16,
  parameter int MAX_BURSTS = 64
) (
  input  logic aclk,
  input  logic aresetn,

  // settings
  input  int latency_ns,
  input  int jitter_ns,
  input  int arready_percent,
  input  int rvalid_percent,

  // read address channel
  input  logic [31:0] araddr,
  input  logic [7:0] arlen,
  input  logic arvalid,
  output logic arready,

  // read data channel
  output logic [127:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic rvalid,
  input  logic rready
);

  // Bit 128 of a slot asks for a SLVERR response on that beat.
  logic [128:0] dram [SLOTS];

  // accepted bursts, oldest first
  logic [27:0] burst_beat [MAX_BURSTS];
  int burst_length [MAX_BURSTS];
  realtime burst_due [MAX_BURSTS];
  int head;
  int count;
  int beat;

  string test_name;

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
      $readmemh({"tests/cases/", test_name, ".dram.hex"}, dram);
    end
  end

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    head = 0;
    count = 0;
    beat = 0;
  end

  function automatic logic [128:0] slot(input logic [27:0] beat_address);
    return dram[beat_address[15:0]];
  endfunction

  always @(posedge aclk) begin
    if (!aresetn) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      head = 0;
      count = 0;
      beat = 0;
    end else begin
      logic [128:0] word;
      int tail;
      bit free;

      // address channel
      if (arvalid && arready) begin
        if (count == MAX_BURSTS) begin
          $display("BENCH ERROR %0.3f ns: more than %0d bursts queued in the AXI slave", $realtime / 1ns, MAX_BURSTS);
        end else begin
          tail = (head + count) % MAX_BURSTS;
          burst_beat[tail] = araddr[31:4];
          burst_length[tail] = int'(arlen) + 1;
          burst_due[tail] = $realtime + latency_ns * 1ns;
          if (jitter_ns > 0) begin
            burst_due[tail] += $urandom_range(jitter_ns) * 1ns;
          end
          count++;
        end
      end
      arready <= ($urandom_range(99) < arready_percent);

      // data channel
      free = !rvalid;
      if (rvalid && rready) begin
        free = 1'b1;
        beat++;
        if (beat == burst_length[head]) begin
          beat = 0;
          head = (head + 1) % MAX_BURSTS;
          count--;
        end
      end
      if (free) begin
        if (count > 0 && $realtime >= burst_due[head] && $urandom_range(99) < rvalid_percent) begin
          word = slot(burst_beat[head] + 28'(beat));
          rvalid <= 1'b1;
          rdata <= word[127:0];
          rresp <= word[128] ? 2'b10 : 2'b00;
          rlast <= (beat == burst_length[head] - 1);
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

endmodule
