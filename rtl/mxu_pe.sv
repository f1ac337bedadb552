module mxu_pe (
  input  logic        clk,
  input  logic        shadow_clk,
  input  logic        active_clk,
  input  logic        rst_ni,
  input  logic [7:0]  act_in,
  input  logic        switch_in,
  input  logic [31:0] psum_in,
  input  logic [7:0]  shadow_in,
  output logic [7:0]  act_out,
  output logic        switch_out,
  output logic [31:0] psum_out,
  output logic [7:0]  shadow_out
);

  logic [7:0]  shadow_q;
  logic [7:0]  weight_q;
  logic [7:0]  act_q;
  logic        switch_q;
  logic [15:0] product_sum_q;
  logic [15:0] product_carry_q;
  logic [31:0] psum_q;

  // weight registers
  always_ff @(posedge shadow_clk) begin
    shadow_q <= shadow_in;
  end

  always_ff @(posedge active_clk) begin
    if (switch_in)
      weight_q <= shadow_q;
  end

  // partial products
  // each row has its sign bit inverted and the row of the weight sign is
  // formed from the inverted activation, so the nine words below sum to
  // exactly act * weight + 2^15 with no carry out of bit 15. The offset is
  // removed once per column at the bottom of the array.
  logic [15:0] pp [9];

  always_comb begin
    for (int i = 0; i < 9; i++)
      pp[i] = '0;
    for (int i = 0; i < 7; i++) begin
      for (int j = 0; j < 7; j++)
        pp[i][i + j] = weight_q[i] & act_in[j];
      pp[i][i + 7] = ~(weight_q[i] & act_in[7]);
    end
    for (int j = 0; j < 7; j++)
      pp[7][7 + j] = weight_q[7] & ~act_in[j];
    pp[7][14] = ~(weight_q[7] & ~act_in[7]);
    pp[8][7] = ~weight_q[7];
    pp[8][8] = weight_q[7];
  end

  // carry-save reduction
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [31:0] level1 [3];
  logic [31:0] level2 [2];
  logic [31:0] level3;
  logic [31:0] level4;

  assign level1[0] = compress(pp[0], pp[1], pp[2]);
  assign level1[1] = compress(pp[3], pp[4], pp[5]);
  assign level1[2] = compress(pp[6], pp[7], pp[8]);
  assign level2[0] = compress(level1[0][15:0], level1[0][31:16], level1[1][15:0]);
  assign level2[1] = compress(level1[1][31:16], level1[2][15:0], level1[2][31:16]);
  assign level3 = compress(level2[0][15:0], level2[0][31:16], level2[1][15:0]);
  assign level4 = compress(level3[15:0], level3[31:16], level2[1][31:16]);

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_ni)
      switch_q <= 1'b0;
    else
      switch_q <= switch_in;
  end

  always_ff @(posedge clk) begin
    act_q <= act_in;
    product_sum_q <= level4[15:0];
    product_carry_q <= level4[31:16];
  end

  // stage 2
  logic [31:0] add_sum;
  logic [31:0] add_carry;

  assign add_sum = psum_in ^ {16'h0, product_sum_q} ^ {16'h0, product_carry_q};
  assign add_carry = ((psum_in & {16'h0, product_sum_q}) | (psum_in & {16'h0, product_carry_q}) | ({16'h0, product_sum_q} & {16'h0, product_carry_q})) << 1;

  always_ff @(posedge clk) begin
    psum_q <= add_sum + add_carry;
  end

  assign act_out = act_q;
  assign switch_out = switch_q;
  assign psum_out = psum_q;
  assign shadow_out = shadow_q;

endmodule
