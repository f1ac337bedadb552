module mxu_csr_command #(
  parameter int W = 8,
  parameter bit WAIT_RESPONSE = 1'b0
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         test_en,

  input  logic         start,
  input  logic [W-1:0] start_data,
  input  logic         engine_reset,
  output logic         busy,
  output logic         done,
  output logic         rejected,
  output logic         dropped,

  input  logic         engine_reset_pending,
  output logic         command_valid,
  output logic [W-1:0] command_data,
  input  logic         response_accept,
  input  logic         response_reject
);

  logic         request;
  logic [W-1:0] held_data;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         request_sync;
  logic         armed;
  logic         pending;
  logic         deliver;
  logic         respond;
  logic         request_clk;
  logic         held_clk;
  logic         control_clk;
  logic         valid_clk;
  logic         data_clk;
  logic         result_clk;

  // requester
  assign busy = request | acknowledge_sync;
  assign done = request & acknowledge_sync & !engine_reset;
  assign dropped = request & engine_reset;

  mxu_icg u_request_gate (
    .clk     (hclk),
    .en      (!hresetn | engine_reset | start | acknowledge_sync),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!hresetn)
      request <= 1'b0;
    else if (engine_reset)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

  mxu_icg u_held_gate (
    .clk     (hclk),
    .en      (start),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk)
    held_data <= start_data;

  // no clear here because a new request must wait through hresetn for the old one to close
  mxu_sync u_acknowledge_sync (
    .clk    (hclk),
    .rst_ni (1'b1),
    .d      (acknowledge),
    .q      (acknowledge_sync)
  );

  // responder
  // after rst_ni the responder stays disarmed until the hclk side has seen the
  // engine reset and the request has been seen low, to drop a command written
  // before the reset became visible on hclk
  mxu_sync u_request_sync (
    .clk    (clk),
    .rst_ni (1'b1),
    .d      (request),
    .q      (request_sync)
  );

  assign deliver = armed & request_sync & !acknowledge & !pending;
  assign respond = WAIT_RESPONSE ? (pending & (response_accept | response_reject)) : deliver;

  mxu_icg u_control_gate (
    .clk     (clk),
    .en      (!rst_ni | (!request_sync & ((!armed & !engine_reset_pending) | acknowledge)) | deliver | respond),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_ni) begin
      armed <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync && !engine_reset_pending)
        armed <= 1'b1;
      if (respond)
        pending <= 1'b0;
      else if (WAIT_RESPONSE && deliver)
        pending <= 1'b1;
      if (respond)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  mxu_icg u_valid_gate (
    .clk     (clk),
    .en      (!rst_ni | deliver | command_valid),
    .test_en (test_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_ni)
      command_valid <= 1'b0;
    else
      command_valid <= deliver;
  end

  mxu_icg u_data_gate (
    .clk     (clk),
    .en      (deliver),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk)
    command_data <= held_data;

  mxu_icg u_result_gate (
    .clk     (clk),
    .en      (respond),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  // read on the hclk side only while the synchronized acknowledge is high
  always_ff @(posedge result_clk)
    rejected <= WAIT_RESPONSE & response_reject;

endmodule
