module mxu_mbist (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        test_en,

  input  logic        start_req,
  input  logic        stop_req,
  output logic        start_ack,
  output logic        mbist_active,
  output logic        done,
  output logic        pass,
  output logic [21:0] fail,

  output logic        bist_sp256_en,
  output logic        bist_sp256_ce,
  output logic        bist_sp256_we,
  output logic [7:0]  bist_sp256_addr,
  output logic        bist_sp256_data,
  output logic        bist_sp256_bg,
  output logic        bist_sp256_cmp,
  output logic        bist_sp256_exp,
  output logic        bist_sp256_clr,

  output logic        bist_sp128_en,
  output logic        bist_sp128_ce,
  output logic        bist_sp128_we,
  output logic [7:0]  bist_sp128_addr,
  output logic        bist_sp128_data,
  output logic        bist_sp128_bg,
  output logic        bist_sp128_cmp,
  output logic        bist_sp128_exp,
  output logic        bist_sp128_clr,

  output logic        bist_rf128_en,
  output logic        bist_rf128_ce,
  output logic        bist_rf128_we,
  output logic [7:0]  bist_rf128_addr,
  output logic        bist_rf128_data,
  output logic        bist_rf128_bg,
  output logic        bist_rf128_cmp,
  output logic        bist_rf128_exp,
  output logic        bist_rf128_clr,

  input  logic [21:0] bist_fail
);

  typedef enum logic [2:0] {
    PhaseIdle,
    PhaseClear,
    PhaseRun,
    PhaseGap,
    PhaseDrain,
    PhaseFinish
  } phase_e;

  // start and stop from the tap
  logic start_sync;
  logic stop_sync;
  logic start;
  logic ack_clk;

  mxu_sync #(.W(2)) u_request_sync (
    .clk    (clk),
    .rst_ni (rst_ni),
    .d      ({stop_req, start_req}),
    .q      ({stop_sync, start_sync})
  );

  assign start = start_sync & !start_ack & !stop_sync;

  mxu_icg u_ack_gate (
    .clk     (clk),
    .en      (!rst_ni | (start_sync != start_ack)),
    .test_en (test_en),
    .gclk    (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (!rst_ni)
      start_ack <= 1'b0;
    else
      start_ack <= start_sync;
  end

  // march sequencer
  // elements 0 to 5 are {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}
  phase_e     phase;
  phase_e     phase_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic [7:0] addr;
  logic [7:0] addr_next;
  logic       second_op;
  logic       second_op_next;
  logic       background;
  logic       background_next;
  logic [1:0] drain_count;
  logic       two_ops;
  logic       descending;
  logic       last_addr;
  logic       op_valid;
  logic       op_write;
  logic       op_value;
  logic       sequencer_clk;

  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_addr = descending ? (addr == 8'd0) : (addr == 8'd255);

  // current operation
  assign op_valid = phase == PhaseRun;
  assign op_write = element == 3'd0 || (two_ops && second_op);
  always_comb begin
    case (element)
      3'd1:    op_value = second_op;
      3'd2:    op_value = !second_op;
      3'd3:    op_value = second_op;
      3'd4:    op_value = !second_op;
      default: op_value = 1'b0;
    endcase
  end

  always_comb begin
    phase_next = phase;
    element_next = element;
    addr_next = addr;
    second_op_next = second_op;
    background_next = background;
    case (phase)
      PhaseClear: begin
        phase_next = PhaseRun;
        element_next = 3'd0;
        addr_next = 8'd0;
        second_op_next = 1'b0;
        background_next = 1'b0;
      end
      PhaseRun: begin
        if (two_ops && !second_op) begin
          second_op_next = 1'b1;
        end else begin
          second_op_next = 1'b0;
          if (!last_addr) begin
            addr_next = descending ? addr - 8'd1 : addr + 8'd1;
          end else if (element != 3'd5) begin
            element_next = element + 3'd1;
            addr_next = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (!background) begin
            phase_next = PhaseGap;
            element_next = 3'd0;
            addr_next = 8'd0;
            background_next = 1'b1;
          end else begin
            phase_next = PhaseDrain;
          end
        end
      end
      PhaseGap:    phase_next = PhaseRun;
      PhaseDrain:  phase_next = (drain_count == 2'd2) ? PhaseFinish : PhaseDrain;
      PhaseFinish: phase_next = PhaseIdle;
      default:     phase_next = PhaseIdle;
    endcase
    if (stop_sync)
      phase_next = PhaseIdle;
    if (start)
      phase_next = PhaseClear;
  end

  mxu_icg u_sequencer_gate (
    .clk     (clk),
    .en      (!rst_ni | start | (phase != PhaseIdle)),
    .test_en (test_en),
    .gclk    (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!rst_ni) begin
      phase <= PhaseIdle;
      drain_count <= '0;
      mbist_active <= 1'b0;
    end else begin
      phase <= phase_next;
      drain_count <= (phase == PhaseDrain) ? drain_count + 2'd1 : 2'd0;
      mbist_active <= phase_next != PhaseIdle;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    element <= element_next;
    addr <= addr_next;
    second_op <= second_op_next;
    background <= background_next;
  end

  // test bus registers
  logic       bus_en;
  logic       bus_ce;
  logic       bus_we;
  logic [7:0] bus_addr;
  logic       bus_data;
  logic       bus_bg;
  logic       bus_clr;
  logic       compare;
  logic       compare_short;
  logic       expect_value;
  logic       bus_clk;

  mxu_icg u_bus_gate (
    .clk     (clk),
    .en      (!rst_ni | start | (phase != PhaseIdle) | bus_en | compare),
    .test_en (test_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_ni) begin
      bus_en <= 1'b0;
      bus_ce <= 1'b0;
      bus_clr <= 1'b0;
      compare <= 1'b0;
      compare_short <= 1'b0;
    end else begin
      bus_en <= phase_next != PhaseIdle && phase_next != PhaseFinish;
      bus_ce <= op_valid && !stop_sync && !start;
      bus_clr <= phase == PhaseClear;
      compare <= bus_ce && !bus_we;
      compare_short <= bus_ce && !bus_we && !bus_addr[7];
    end
  end

  // the background changes only with an operation because the last compare of a pass needs the old one
  always_ff @(posedge bus_clk) begin
    if (op_valid) begin
      bus_we <= op_write;
      bus_addr <= addr;
      bus_data <= op_value;
      bus_bg <= background;
    end
    expect_value <= bus_data;
  end

  assign bist_sp256_en = bus_en;
  assign bist_sp256_ce = bus_ce;
  assign bist_sp256_we = bus_we;
  assign bist_sp256_addr = bus_addr;
  assign bist_sp256_data = bus_data;
  assign bist_sp256_bg = bus_bg;
  assign bist_sp256_cmp = compare;
  assign bist_sp256_exp = expect_value;
  assign bist_sp256_clr = bus_clr;

  assign bist_sp128_en = bus_en;
  assign bist_sp128_ce = bus_ce;
  assign bist_sp128_we = bus_we;
  assign bist_sp128_addr = bus_addr;
  assign bist_sp128_data = bus_data;
  assign bist_sp128_bg = bus_bg;
  assign bist_sp128_cmp = compare_short;
  assign bist_sp128_exp = expect_value;
  assign bist_sp128_clr = bus_clr;

  assign bist_rf128_en = bus_en;
  assign bist_rf128_ce = bus_ce;
  assign bist_rf128_we = bus_we;
  assign bist_rf128_addr = bus_addr;
  assign bist_rf128_data = bus_data;
  assign bist_rf128_bg = bus_bg;
  assign bist_rf128_cmp = compare_short;
  assign bist_rf128_exp = expect_value;
  assign bist_rf128_clr = bus_clr;

  // result
  logic result_clk;

  mxu_icg u_result_gate (
    .clk     (clk),
    .en      (!rst_ni | start | (phase == PhaseFinish)),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_ni || start)
      done <= 1'b0;
    else if (phase == PhaseFinish)
      done <= 1'b1;
  end

  // The word changes only on the edge that sets done and is kept through an engine reset and a
  // start, so the tap may load it while its synchronized done still stands. The enables are
  // written out because the clock gate is open in test mode.
  always_ff @(posedge result_clk) begin
    if (rst_ni && !start && phase == PhaseFinish) begin
      pass <= !(|bist_fail);
      fail <= bist_fail;
    end
  end

endmodule
