module mxu_sync #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] meta;

`ifdef MXU_SYNC_MODEL
  // Simulation model of a first stage that goes metastable. A bit whose input has just changed
  // resolves to its old value when its noise bit is set, and takes the new one an edge later.
  logic [W-1:0] late;
  logic [W-1:0] resolve_old;
  logic [31:0]  noise = 32'h6D2B_79F5;

  always_ff @(posedge clk)
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};

  for (genvar i = 0; i < W; i++) begin : g_bit
    assign resolve_old[i] = d[i] != meta[i] && !late[i] && noise[(5 * i) % 32];
  end

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      meta <= '0;
      q <= '0;
      late <= '0;
    end else begin
      meta <= (meta & resolve_old) | (d & ~resolve_old);
      q <= meta;
      late <= resolve_old;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      meta <= '0;
      q <= '0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end
`endif

endmodule
