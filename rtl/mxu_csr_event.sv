module mxu_csr_event (
  input  logic clk,
  input  logic rst_ni,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_en,

  input  logic pulse,
  input  logic engine_reset,
  output logic event_seen
);

  logic toggle;
  logic toggle_sync;
  logic toggle_delayed;
  logic toggle_seen;
  logic toggle_clk;
  logic compare_clk;

  // engine side
  mxu_icg u_toggle_gate (
    .clk     (clk),
    .en      (!rst_ni | pulse),
    .test_en (test_en),
    .gclk    (toggle_clk)
  );

  always_ff @(posedge toggle_clk) begin
    if (!rst_ni)
      toggle <= 1'b0;
    else
      toggle <= !toggle;
  end

  // host side
  mxu_sync u_toggle_sync (
    .clk    (hclk),
    .rst_ni (1'b1),
    .d      (toggle),
    .q      (toggle_sync)
  );

  mxu_icg u_compare_gate (
    .clk     (hclk),
    .en      (!hresetn | (toggle_sync != toggle_delayed) | (toggle_delayed != toggle_seen)),
    .test_en (test_en),
    .gclk    (compare_clk)
  );

  // the extra stage keeps an engine reset, which clears the toggle, from being
  // seen here before engine_reset has risen through its own synchronizer
  always_ff @(posedge compare_clk) begin
    if (!hresetn) begin
      toggle_delayed <= toggle_sync;
      toggle_seen <= toggle_sync;
    end else begin
      toggle_delayed <= toggle_sync;
      toggle_seen <= toggle_delayed;
    end
  end

  assign event_seen = hresetn & !engine_reset & (toggle_delayed != toggle_seen);

endmodule
