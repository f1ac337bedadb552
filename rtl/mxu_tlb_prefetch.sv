module mxu_tlb_prefetch (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        test_en,

  input  logic        pf_valid,
  output logic        pf_ready,
  input  logic [47:0] pf_act_va,
  input  logic [23:0] pf_act_stride,
  input  logic [47:0] pf_wgt_va,
  input  logic [47:0] pf_out_va,
  input  logic [23:0] pf_out_stride,
  input  logic [7:0]  pf_rows,
  input  logic [8:0]  pf_k,

  output logic        page_valid,
  output logic [35:0] page_vpn,
  input  logic        page_take
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WEIGHT,
    PHASE_ACT,
    PHASE_OUT
  } phase_t;

  localparam int QUEUE_DEPTH = 4;

  phase_t      phase;
  logic        second;
  logic [7:0]  row;
  logic [47:5] address;
  logic [35:0] last_vpn;
  logic        last_valid;

  logic [47:5] act_va;
  logic [23:5] act_stride;
  logic [47:5] out_va;
  logic [23:5] out_stride;
  logic [7:0]  rows;
  logic [8:0]  k;

  logic [35:0] queue_vpn [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  logic        accept;
  logic        step;
  logic [11:0] span_minus1;
  logic [12:0] span_end;
  logic        crosses;
  logic [35:0] start_vpn;
  logic [35:0] emit_vpn;
  logic        repeat_vpn;
  logic        push;
  logic        pop;
  logic        last_row;

  assign pf_ready = rst_ni && phase == PHASE_IDLE;
  assign accept = pf_valid && pf_ready;

  // page span of the current run
  always_comb begin
    case (phase)
      PHASE_WEIGHT: span_minus1 = {k, 3'b000} - 12'd1;
      PHASE_ACT:    span_minus1 = {3'b000, k} - 12'd1;
      default:      span_minus1 = 12'd31;
    endcase
  end

  assign span_end = {1'b0, address[11:5], 5'b00000} + {1'b0, span_minus1};
  assign crosses = span_end[12];
  assign start_vpn = address[47:12];
  assign emit_vpn = second ? start_vpn + 36'd1 : start_vpn;

  assign step = phase != PHASE_IDLE && queue_count != 3'(QUEUE_DEPTH);
  assign repeat_vpn = last_valid && last_vpn == emit_vpn;
  assign push = step && !repeat_vpn;
  assign pop = page_take && page_valid;
  assign last_row = row + 8'd1 >= rows;

  // page walk order
  logic walk_clk;

  mxu_icg u_walk_gate (
    .clk     (clk),
    .en      (!rst_ni || accept || step),
    .test_en (test_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_ni) begin
      phase <= PHASE_IDLE;
      second <= 1'b0;
      row <= '0;
      last_valid <= 1'b0;
    end else if (accept) begin
      phase <= PHASE_WEIGHT;
      second <= 1'b0;
      row <= '0;
      address <= pf_wgt_va[47:5];
    end else if (step) begin
      if (push) begin
        last_vpn <= emit_vpn;
        last_valid <= 1'b1;
      end

      if (!second && crosses) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        case (phase)
          PHASE_WEIGHT: begin
            phase <= PHASE_ACT;
            row <= '0;
            address <= act_va;
          end
          PHASE_ACT: begin
            if (last_row) begin
              phase <= PHASE_OUT;
              row <= '0;
              address <= out_va;
            end else begin
              row <= row + 8'd1;
              address <= address + {24'd0, act_stride};
            end
          end
          default: begin
            if (last_row) begin
              phase <= PHASE_IDLE;
            end else begin
              row <= row + 8'd1;
              address <= address + {24'd0, out_stride};
            end
          end
        endcase
      end
    end
  end

  // tile fields
  logic tile_clk;

  mxu_icg u_tile_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    act_va <= pf_act_va[47:5];
    act_stride <= pf_act_stride[23:5];
    out_va <= pf_out_va[47:5];
    out_stride <= pf_out_stride[23:5];
    rows <= pf_rows;
    k <= pf_k;
  end

  // pending page queue
  logic queue_clk;

  mxu_icg u_queue_gate (
    .clk     (clk),
    .en      (!rst_ni || step || pop),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_ni) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 2'd1;
      if (pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // a slot at the tail is written on every step and kept only when the tail moves on
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_slot
    logic slot_clk;
    logic [35:0] vpn_q;

    assign queue_vpn[e] = vpn_q;

    mxu_icg u_gate (
      .clk     (clk),
      .en      (step && queue_tail == 2'(e)),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      vpn_q <= emit_vpn;
    end
  end

  assign page_valid = queue_count != 3'd0;
  assign page_vpn = queue_vpn[queue_head];

endmodule
