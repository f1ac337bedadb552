module mxu_port_slots #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_ni,
  input  logic             rst_gate_n,
  input  logic             test_en,

  input  logic             load,
  output logic             load_ready,
  input  logic [WIDTH-1:0] load_data,

  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data,
  output logic             port_fire
);

  // one copy of the output select for every 32 data bits, to keep its fanout off the port path
  localparam int COPIES = (WIDTH + 31) / 32;

  logic [1:0]        slot_valid;
  logic              load_slot;
  logic              port_slot;
  logic [COPIES-1:0] select;
  logic [WIDTH-1:0]  slot_data [2];

  assign load_ready = !slot_valid[load_slot];
  assign port_valid = slot_valid[port_slot] && rst_gate_n;
  assign port_fire = port_valid && port_ready;

  for (genvar c = 0; c < COPIES; c++) begin : g_select
    localparam int LOW = 32 * c;
    localparam int HIGH = (32 * c + 31 < WIDTH) ? 32 * c + 31 : WIDTH - 1;

    assign port_data[HIGH:LOW] = select[c] ? slot_data[1][HIGH:LOW] : slot_data[0][HIGH:LOW];
  end

  // slot control
  // ready selects between next states worked out from registers alone, to keep the port path
  // at two gates, which is also why the reset is folded into those states
  logic [1:0] slot_stay;
  logic [1:0] slot_hold;
  logic [1:0] slot_valid_next;
  logic       port_slot_turn;
  logic       port_slot_stay;
  logic       port_slot_next;

  for (genvar e = 0; e < 2; e++) begin : g_control
    assign slot_stay[e] = rst_ni && ((load && load_slot == 1'(e))
                                     || (slot_valid[e] && (port_slot != 1'(e) || !rst_gate_n)));
    assign slot_hold[e] = rst_ni && slot_valid[e] && port_slot == 1'(e) && rst_gate_n;
    assign slot_valid_next[e] = slot_stay[e] || (slot_hold[e] && !port_ready);
  end

  assign port_slot_turn = rst_ni && (port_slot ^ (slot_valid[port_slot] && rst_gate_n));
  assign port_slot_stay = rst_ni && port_slot;
  assign port_slot_next = port_ready ? port_slot_turn : port_slot_stay;

  // the control flops stay on the ungated clock, because a gate's later branch would leave
  // them behind the mean arrival that the port budget counts from
  always_ff @(posedge clk) begin
    slot_valid <= slot_valid_next;
    port_slot <= port_slot_next;
    select <= {COPIES{port_slot_next}};
    if (!rst_ni) begin
      load_slot <= 1'b0;
    end else if (load) begin
      load_slot <= !load_slot;
    end
  end

  // slot data
  for (genvar e = 0; e < 2; e++) begin : g_slot
    logic [WIDTH-1:0] data_q;
    logic             data_clk;

    assign slot_data[e] = data_q;

    mxu_icg u_icg_data (
      .clk     (clk),
      .en      (load && load_slot == 1'(e)),
      .test_en (test_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= load_data;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_ni)
    !(load && !load_ready))
    else $error("slot loaded while full");

endmodule
