// Reset of one clock domain, passed to the other domain by a request and acknowledge
// handshake. Once the local synchronizer has caught the pin, however short the pulse,
// the local domain stays in reset until the remote domain has seen the request and
// dropped it again, so the remote copy always lies inside the local reset.
module reset_handshake (
  input  logic local_clk,
  input  logic local_rst_n,
  input  logic remote_clk,
  output logic local_reset,
  output logic local_caught,
  output logic remote_seen
);

  // capture in the local domain
  logic captured_n;
  logic captured;

  sync_2ff u_capture (
    .clk(local_clk),
    .d  (local_rst_n),
    .q  (captured_n)
  );

  assign captured = !captured_n;

  // request, held until acknowledged
  logic request;
  logic waiting;
  logic acknowledge;

  always_ff @(posedge local_clk) begin
    if (captured) begin
      request <= 1'b1;
      waiting <= 1'b0;
    end else if (request) begin
      if (acknowledge) begin
        request <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (!acknowledge) begin
      waiting <= 1'b0;
    end
  end

  assign local_reset = captured || request || waiting;
  assign local_caught = captured;

  // remote copy and its acknowledge
  sync_2ff u_remote (
    .clk(remote_clk),
    .d  (request),
    .q  (remote_seen)
  );

  sync_2ff u_acknowledge (
    .clk(local_clk),
    .d  (remote_seen),
    .q  (acknowledge)
  );

endmodule
