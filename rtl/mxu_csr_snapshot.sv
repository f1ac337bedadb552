module mxu_csr_snapshot #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_en,

  input  logic [W-1:0] engine_data,
  input  logic         engine_reset,
  output logic [W-1:0] data,
  output logic [W-1:0] data_next,
  output logic         update
);

  logic         request;
  logic         request_sync;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         capture;
  logic [W-1:0] held_data;
  logic         request_clk;
  logic         data_clk;
  logic         acknowledge_clk;
  logic         held_clk;

  // requester
  mxu_sync u_acknowledge_sync (
    .clk    (hclk),
    .rst_ni (1'b1),
    .d      (acknowledge),
    .q      (acknowledge_sync)
  );

  mxu_icg u_request_gate (
    .clk     (hclk),
    .en      (!hresetn | (request == acknowledge_sync)),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  // the handshake and the copy run on through hresetn, so that the copy is current in the
  // first cycle after it, and in reset the request takes only the value that the handshake
  // would give it, which also defines it after power-up
  always_ff @(posedge request_clk)
    request <= !acknowledge_sync;

  // valid only with update
  assign data_next = held_data;
  assign update = request & acknowledge_sync & !engine_reset;

  mxu_icg u_data_gate (
    .clk     (hclk),
    .en      (engine_reset | update),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (engine_reset)
      data <= '0;
    else
      data <= held_data;
  end

  // responder
  mxu_sync u_request_sync (
    .clk    (clk),
    .rst_ni (1'b1),
    .d      (request),
    .q      (request_sync)
  );

  assign capture = rst_ni & request_sync & !acknowledge;

  mxu_icg u_acknowledge_gate (
    .clk     (clk),
    .en      (!rst_ni | (request_sync != acknowledge)),
    .test_en (test_en),
    .gclk    (acknowledge_clk)
  );

  always_ff @(posedge acknowledge_clk) begin
    if (!rst_ni)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  mxu_icg u_held_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  // no reset because an engine reset must not change it under the hclk side
  always_ff @(posedge held_clk)
    held_data <= engine_data;

endmodule
