`timescale 1ns/1ps

module mxu_tb_desc_driver (
  input  logic         clk,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data
);

  logic [255:0] queue [$];
  int accepted = 0;
  longint cycle = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  logic [255:0] last_accepted;

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
  end

  task automatic push(input logic [255:0] descriptor);
    queue.push_back(descriptor);
  endtask

  function automatic int waiting();
    return queue.size();
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (desc_valid && desc_ready) begin
      last_accepted = queue.pop_front();
      accepted++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
    end
    desc_valid <= queue.size() > 0;
    if (queue.size() > 0)
      desc_data <= queue[0];
  end

endmodule
