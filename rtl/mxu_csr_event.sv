module mxu_csr_event (
  input  logic clk,
  input  logic rst_ni,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_en,

  input  logic pulse,
  output logic event_seen
);

  logic request;
  logic pending;
  logic send;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic request_clk;
  logic acknowledge_clk;

  // engine side
  // an event that comes while a request is open waits in pending and is sent after the
  // acknowledge has fallen, so events closer together than the handshake merge but none is lost
  mxu_sync u_acknowledge_sync (
    .clk    (clk),
    .rst_ni (1'b1),
    .d      (acknowledge),
    .q      (acknowledge_sync)
  );

  assign send = (pulse | pending) & !request & !acknowledge_sync;

  mxu_icg u_request_gate (
    .clk     (clk),
    .en      (!rst_ni | pulse | send | (request & acknowledge_sync)),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_ni) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (send)
        request <= 1'b1;
      else if (acknowledge_sync)
        request <= 1'b0;
      pending <= (pending | pulse) & !send;
    end
  end

  // host side
  mxu_sync u_request_sync (
    .clk    (hclk),
    .rst_ni (1'b1),
    .d      (request),
    .q      (request_sync)
  );

  mxu_icg u_acknowledge_gate (
    .clk     (hclk),
    .en      (!hresetn | (request_sync != acknowledge)),
    .test_en (test_en),
    .gclk    (acknowledge_clk)
  );

  // follows the request through hresetn, so that the handshake goes on and no event is seen twice
  always_ff @(posedge acknowledge_clk)
    acknowledge <= request_sync;

  assign event_seen = hresetn & request_sync & !acknowledge;

endmodule
