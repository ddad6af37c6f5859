// axi_reader: bursts, outstanding limit, lane masks, errors and reset drops
`timescale 1ns/1ps

module tb_axi_reader;
  import t2_demap_pkg::*;

  logic         aclk = 1'b0;
  logic         aresetn = 1'b0;
  logic         reset = 1'b1;
  logic         core_reset = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  burst_t       req_data = '0;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready = 1'b0;
  logic [127:0] rdata = '0;
  logic [1:0]   rresp = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  logic         rready;
  logic         beat_valid;
  logic         beat_ready = 1'b0;
  logic [127:0] beat_data;
  logic [3:0]   beat_mask;
  logic         beat_last;
  logic         beat_error;

  always #0.625 aclk = !aclk;

  axi_reader dut (
    .aclk         (aclk),
    .aresetn      (aresetn),
    .reset        (reset),
    .core_reset   (core_reset),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .m_axi_araddr (araddr),
    .m_axi_arlen  (arlen),
    .m_axi_arsize (arsize),
    .m_axi_arburst(arburst),
    .m_axi_arvalid(arvalid),
    .m_axi_arready(arready),
    .m_axi_rdata  (rdata),
    .m_axi_rresp  (rresp),
    .m_axi_rlast  (rlast),
    .m_axi_rvalid (rvalid),
    .m_axi_rready (rready),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_mask    (beat_mask),
    .beat_last    (beat_last),
    .beat_error   (beat_error)
  );

  typedef struct {
    burst_t burst;
    int     epoch;
  } record_t;

  typedef struct {
    burst_t burst;
    int     epoch;
    longint ready_time;
    int     beat;
  } flight_t;

  typedef struct {
    logic [127:0] data;
    logic [3:0]   mask;
    logic         last;
    logic         error;
  } beat_rec_t;

  burst_t    to_send [$];
  record_t   taken [$];
  flight_t   flight [$];
  beat_rec_t expected [$];

  int        epoch = 0;
  int        outstanding = 0;
  int        max_outstanding = 0;
  int        old_outstanding = 0;
  int        errors = 0;
  int        delivered = 0;
  int        ar_count = 0;
  int        error_beats = 0;
  int        latency_min = 4;
  int        latency_max = 40;
  int        arready_percent = 70;
  int        rvalid_percent = 80;
  int        ready_percent = 70;
  int        request_percent = 80;
  int        error_percent = 4;
  bit        slave_reset = 1'b0;
  longint    cycle = 0;
  bit        dropping_q = 1'b0;

  function automatic logic [127:0] beat_pattern(logic [27:0] beat_addr);
    return {beat_addr * 32'h01000193, ~beat_addr, 4'h0, beat_addr * 32'h9e3779b1, beat_addr, 4'h5};
  endfunction

  function automatic burst_t random_burst();
    burst_t burst;
    burst.beat_addr = 28'($urandom());
    burst.beats_m1 = 4'($urandom_range(15));
    burst.beat_addr[3:0] = 4'($urandom_range(15 - int'(burst.beats_m1)));
    burst.first = ($urandom_range(3) == 0);
    burst.last = ($urandom_range(3) == 0);
    burst.first_lane = 2'($urandom());
    burst.last_lane = 2'($urandom());
    if (burst.first && burst.last && burst.beats_m1 == 0 && burst.last_lane < burst.first_lane) begin
      burst.last_lane = burst.first_lane;
    end
    return burst;
  endfunction

  always @(posedge aclk) begin
    cycle <= cycle + 1;
  end

  // request source
  bit req_taken = 1'b0;
  bit r_taken = 1'b0;

  always @(negedge aclk) begin
    if (!req_valid || req_taken || reset || core_reset) begin
      req_taken = 1'b0;
      if (to_send.size() != 0 && $urandom_range(99) < request_percent && !core_reset && !reset) begin
        req_valid <= 1'b1;
        req_data <= to_send[0];
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  always @(posedge aclk) begin
    if (req_valid && req_ready) begin
      taken.push_back('{burst: req_data, epoch: epoch});
      void'(to_send.pop_front());
      req_taken = 1'b1;
      if (core_reset || old_outstanding != 0) begin
        errors++;
        $display("ERROR %0t request taken while old bursts are dropped", $time);
      end
    end
  end

  // address channel slave
  always @(negedge aclk) begin
    arready <= ($urandom_range(99) < arready_percent);
  end

  logic        arvalid_seen = 1'b0;
  logic [31:0] araddr_seen;
  logic [7:0]  arlen_seen;

  always @(posedge aclk) begin
    if (arvalid_seen && !reset && aresetn && !(arvalid && araddr == araddr_seen && arlen == arlen_seen)) begin
      errors++;
      $display("ERROR %0t address changed or withdrawn before arready", $time);
    end
    arvalid_seen <= arvalid && !arready;
    araddr_seen <= araddr;
    arlen_seen <= arlen;

    if (arvalid && arready) begin
      record_t record;
      record = taken.pop_front();
      ar_count++;
      if (araddr != {record.burst.beat_addr, 4'b0000} || arlen != {4'b0000, record.burst.beats_m1} || arsize != 3'b100 || arburst != 2'b01) begin
        errors++;
        $display("ERROR %0t AR %h/%0d, expected %h/%0d", $time, araddr, arlen, {record.burst.beat_addr, 4'b0000}, record.burst.beats_m1);
      end
      flight.push_back('{burst: record.burst, epoch: record.epoch, ready_time: cycle + $urandom_range(latency_min, latency_max), beat: 0});
      outstanding++;
      if (record.epoch != epoch) begin
        old_outstanding++;
      end
      if (outstanding > max_outstanding) begin
        max_outstanding = outstanding;
      end
      if (outstanding > 8) begin
        errors++;
        $display("ERROR %0t %0d bursts outstanding", $time, outstanding);
      end
    end
  end

  // data channel slave, in request order
  always @(negedge aclk) begin
    if (!aresetn) begin
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else if (!rvalid || r_taken) begin
      r_taken = 1'b0;
      if (flight.size() != 0 && flight[0].ready_time <= cycle && $urandom_range(99) < rvalid_percent && aresetn) begin
        rvalid <= 1'b1;
        rdata <= beat_pattern(flight[0].burst.beat_addr + 28'(flight[0].beat));
        rresp <= ($urandom_range(99) < error_percent) ? 2'b10 : 2'b00;
        rlast <= (flight[0].beat == int'(flight[0].burst.beats_m1));
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end
    end
  end

  always @(posedge aclk) begin
    if (rvalid && rready) begin
      flight_t head;
      beat_rec_t rec;
      int        low;
      int        high;
      r_taken = 1'b1;
      head = flight[0];
      low = (head.beat == 0 && head.burst.first) ? int'(head.burst.first_lane) : 0;
      high = (rlast && head.burst.last) ? int'(head.burst.last_lane) : 3;
      for (int lane = 0; lane < 4; lane++) begin
        rec.mask[lane] = (lane >= low && lane <= high);
      end
      rec.data = rdata;
      rec.last = rlast && head.burst.last;
      rec.error = (rresp != 2'b00);
      if (head.epoch == epoch) begin
        expected.push_back(rec);
      end
      if (rlast) begin
        void'(flight.pop_front());
        outstanding--;
        if (head.epoch != epoch) begin
          old_outstanding--;
        end
      end else begin
        flight[0].beat = head.beat + 1;
      end
    end
  end

  // downstream
  always @(negedge aclk) begin
    beat_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge aclk) begin
    if (beat_valid && beat_ready && !reset) begin
      beat_rec_t rec;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR %0t unexpected beat", $time);
      end else begin
        rec = expected.pop_front();
        if (rec.data !== beat_data || rec.mask !== beat_mask || rec.last !== beat_last || rec.error !== beat_error) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR %0t beat %0d: mask %b last %b error %b, expected %b %b %b, data ok %0d", $time, delivered,
                     beat_mask, beat_last, beat_error, rec.mask, rec.last, rec.error, rec.data === beat_data);
          end
        end
      end
      delivered++;
      if (beat_error) begin
        error_beats++;
      end
    end
    dropping_q <= core_reset || old_outstanding != 0;
    if (!reset && dropping_q && (core_reset || old_outstanding != 0) && !rready) begin
      errors++;
      $display("ERROR %0t rready low while old beats are dropped", $time);
    end
  end

  // handshake outputs fall with the pin
  always @(aresetn) begin
    #0.001;
    if (!aresetn && (arvalid || rready)) begin
      errors++;
      $display("ERROR %0t arvalid or rready high with aresetn low", $time);
    end
  end

  task automatic queue_bursts(input int count);
    repeat (count) begin
      to_send.push_back(random_burst());
    end
  endtask

  task automatic settle();
    int guard;
    guard = 0;
    while ((to_send.size() != 0 || expected.size() != 0 || outstanding != 0) && guard < 100000) begin
      @(posedge aclk);
      guard++;
    end
  endtask

  int rate_start;
  int rate_beats;

  initial begin
    repeat (4) @(posedge aclk);
    aresetn = 1'b1;
    repeat (2) @(posedge aclk);
    reset = 1'b0;

    // random traffic
    queue_bursts(400);
    settle();
    $display("random: %0d beats, %0d errored, %0d AR, max outstanding %0d", delivered, error_beats, ar_count, max_outstanding);

    // long latency fills the outstanding limit
    latency_min = 60;
    latency_max = 80;
    arready_percent = 100;
    request_percent = 100;
    queue_bursts(100);
    settle();
    $display("long latency: max outstanding %0d", max_outstanding);
    if (max_outstanding != 8) begin
      errors++;
      $display("ERROR outstanding limit never reached");
    end

    // full rate
    latency_min = 20;
    latency_max = 20;
    rvalid_percent = 100;
    ready_percent = 100;
    error_percent = 0;
    for (int index = 0; index < 200; index++) begin
      burst_t burst;
      burst = random_burst();
      burst.beats_m1 = 4'd15;
      burst.beat_addr[3:0] = 4'd0;
      to_send.push_back(burst);
    end
    repeat (200) @(posedge aclk);
    rate_start = delivered;
    repeat (1000) @(posedge aclk);
    rate_beats = delivered - rate_start;
    $display("full rate: %0d beats in 1000 cycles", rate_beats);
    if (rate_beats < 990) begin
      errors++;
      $display("ERROR data channel below one beat per cycle");
    end
    settle();

    // core reset with bursts in flight
    latency_min = 10;
    latency_max = 50;
    rvalid_percent = 70;
    ready_percent = 50;
    error_percent = 4;
    arready_percent = 60;
    for (int trial = 0; trial < 20; trial++) begin
      queue_bursts(30);
      repeat ($urandom_range(20, 200)) @(posedge aclk);
      @(negedge aclk);
      core_reset = 1'b1;
      epoch++;
      to_send.delete();
      expected.delete();
      foreach (flight[index]) begin
        if (flight[index].epoch == epoch - 1) begin
          old_outstanding++;
        end
      end
      foreach (taken[index]) begin
        taken[index].epoch = epoch - 1;
      end
      repeat ($urandom_range(2, 30)) @(posedge aclk);
      @(negedge aclk);
      core_reset = 1'b0;
    end
    queue_bursts(50);
    settle();
    $display("after core resets: %0d beats delivered", delivered);

    // fabric reset with bursts in flight
    for (int trial = 0; trial < 10; trial++) begin
      queue_bursts(30);
      repeat ($urandom_range(20, 200)) @(posedge aclk);
      @(negedge aclk);
      aresetn = 1'b0;
      to_send.delete();
      flight.delete();
      outstanding = 0;
      old_outstanding = 0;
      repeat (2) @(posedge aclk);
      // beats handed on before the synchronized reset are lost downstream too
      @(negedge aclk);
      reset = 1'b1;
      epoch++;
      expected.delete();
      taken.delete();
      repeat ($urandom_range(2, 10)) @(posedge aclk);
      @(negedge aclk);
      aresetn = 1'b1;
      repeat (2) @(posedge aclk);
      reset = 1'b0;
    end
    queue_bursts(50);
    settle();
    $display("after fabric resets: %0d beats delivered", delivered);

    if (expected.size() != 0 || outstanding != 0) begin
      errors++;
      $display("ERROR %0d beats and %0d bursts left over", expected.size(), outstanding);
    end
    if (errors == 0) begin
      $display("PASS tb_axi_reader");
    end else begin
      $display("FAIL tb_axi_reader errors=%0d", errors);
    end
    $finish;
  end

endmodule
