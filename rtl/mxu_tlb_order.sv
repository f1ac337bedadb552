module mxu_tlb_order #(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_ni,
  input  logic                     test_en,

  output logic                     space,
  input  logic                     alloc,
  output logic [$clog2(DEPTH)-1:0] alloc_index,

  input  logic                     resolve_valid,
  input  logic [$clog2(DEPTH)-1:0] resolve_index,
  input  logic                     resolve_done,
  input  logic                     resolve_fault,
  input  logic [27:0]              resolve_ppn,
  input  logic [3:0]               resolve_walk,

  input  logic                     wake_valid,
  input  logic [3:0]               wake_walk,
  input  logic                     wake_fault,
  input  logic [27:0]              wake_ppn,

  output logic                     rs_valid,
  output logic                     rs_fault,
  output logic [27:0]              rs_ppn
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0] entry_busy;
  logic [DEPTH-1:0] entry_wait;
  logic [DEPTH-1:0] entry_done;
  logic [DEPTH-1:0] entry_fault;
  logic [27:0]      entry_ppn [DEPTH];
  logic [3:0]       entry_walk [DEPTH];

  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W:0]   count;

  logic               head_resolve;
  logic               head_wake;
  logic               pop;
  logic               pop_fault;
  logic [27:0]        pop_ppn;

  assign space = rst_ni && count != (INDEX_W+1)'(DEPTH);
  assign alloc_index = tail;

  // head retirement with bypass
  assign head_resolve = resolve_valid && resolve_index == head && resolve_done;
  assign head_wake = entry_wait[head] && wake_valid && wake_walk == entry_walk[head];
  assign pop = entry_busy[head] && (entry_done[head] || head_resolve || head_wake);

  always_comb begin
    if (entry_done[head]) begin
      pop_fault = entry_fault[head];
      pop_ppn = entry_ppn[head];
    end else if (head_resolve) begin
      pop_fault = resolve_fault;
      pop_ppn = resolve_ppn;
    end else begin
      pop_fault = wake_fault;
      pop_ppn = wake_ppn;
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic entry_alloc;
    logic entry_resolve;
    logic entry_wake;
    logic entry_pop;
    logic busy_q;
    logic wait_q;
    logic done_q;
    logic fault_q;
    logic [27:0] ppn_q;
    logic [3:0] walk_q;

    assign entry_busy[e] = busy_q;
    assign entry_wait[e] = wait_q;
    assign entry_done[e] = done_q;
    assign entry_fault[e] = fault_q;
    assign entry_ppn[e] = ppn_q;
    assign entry_walk[e] = walk_q;

    assign entry_alloc = alloc && tail == INDEX_W'(e);
    assign entry_resolve = resolve_valid && resolve_index == INDEX_W'(e);
    assign entry_wake = entry_wait[e] && wake_valid && wake_walk == entry_walk[e];
    assign entry_pop = pop && head == INDEX_W'(e);

    mxu_icg u_gate (
      .clk     (clk),
      .en      (!rst_ni || entry_alloc || busy_q),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    // The entry's clock runs only while its registers take new data: in the cycle it is
    // allocated, and while it holds a lookup that a resolve, a wake or its pop will still change.
    // The pointers tell which entries hold a lookup: the count entries from head on.
    logic [INDEX_W-1:0] entry_offset;
    logic               entry_held;
    assign entry_offset = INDEX_W'(e) - head;
    assign entry_held = (INDEX_W+1)'(entry_offset) < count;

    assert property (@(posedge clk) disable iff (!rst_ni)
      entry_alloc || busy_q |-> entry_alloc || entry_held)
      else $error("entry %0d clock enabled with no lookup in it", e);

    always_ff @(posedge entry_clk) begin
      if (!rst_ni) begin
        busy_q <= 1'b0;
        wait_q <= 1'b0;
        done_q <= 1'b0;
      end else if (entry_pop) begin
        busy_q <= 1'b0;
        wait_q <= 1'b0;
        done_q <= 1'b0;
      end else if (entry_alloc) begin
        busy_q <= 1'b1;
        wait_q <= 1'b0;
        done_q <= 1'b0;
      end else if (entry_resolve) begin
        wait_q <= !resolve_done;
        done_q <= resolve_done;
        fault_q <= resolve_fault;
        ppn_q <= resolve_ppn;
        walk_q <= resolve_walk;
      end else if (entry_wake) begin
        wait_q <= 1'b0;
        done_q <= 1'b1;
        fault_q <= wake_fault;
        ppn_q <= wake_ppn;
      end
    end
  end

  // pointers and response register
  logic control_clk;
  logic response_clk;

  mxu_icg u_control_gate (
    .clk     (clk),
    .en      (!rst_ni || alloc || count != '0 || rs_valid),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_ni) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= pop;
      if (alloc)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      count <= count + (INDEX_W+1)'(alloc) - (INDEX_W+1)'(pop);
    end
  end

  mxu_icg u_response_gate (
    .clk     (clk),
    .en      (entry_busy[head]),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (pop) begin
      rs_fault <= pop_fault;
      rs_ppn <= pop_ppn;
    end
  end

  // a waiting lookup is answered only by its own walk
  for (genvar e = 0; e < DEPTH; e++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_ni)
      entry_done[e] && $past(entry_wait[e])
      |-> $past(wake_valid && wake_walk == entry_walk[e]));
  end

  // A lookup taken in one cycle is resolved in the third after it, and a hit then has its page in a
  // register of this queue in the fourth, either the response register or its own entry while an older
  // lookup still waits. A lookup that is not done at its resolve waits for a walk instead.
  for (genvar e = 0; e < DEPTH; e++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_ni)
      $past(alloc && alloc_index == INDEX_W'(e), 4)
      && !$past(resolve_valid && resolve_index == INDEX_W'(e) && !resolve_done)
      |-> entry_done[e] || !entry_busy[e])
      else $error("translation of entry %0d not registered four cycles after its request", e);
  end

endmodule
