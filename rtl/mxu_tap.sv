module mxu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_en,

  output logic        mbist_start_req,
  output logic        mbist_stop_req,
  input  logic        mbist_start_ack,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [21:0] mbist_fail
);

  typedef enum logic [3:0] {
    TestLogicReset = 4'hF,
    RunTestIdle    = 4'hC,
    SelectDrScan   = 4'h7,
    CaptureDr      = 4'h6,
    ShiftDr        = 4'h2,
    Exit1Dr        = 4'h1,
    PauseDr        = 4'h3,
    Exit2Dr        = 4'h0,
    UpdateDr       = 4'h5,
    SelectIrScan   = 4'h4,
    CaptureIr      = 4'hE,
    ShiftIr        = 4'hA,
    Exit1Ir        = 4'h9,
    PauseIr        = 4'hB,
    Exit2Ir        = 4'h8,
    UpdateIr       = 4'hD
  } tap_state_e;

  localparam logic [3:0] InstrIdcode = 4'b0001;
  localparam logic [3:0] InstrMbistCtrl = 4'b1000;
  localparam logic [3:0] InstrMbistStatus = 4'b1001;

  localparam logic [31:0] IdcodeValue = 32'h1A5C_0001;

  tap_state_e state;
  tap_state_e state_next;

  // controller
  always_comb begin
    case (state)
      TestLogicReset: state_next = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    state_next = tms ? SelectDrScan : RunTestIdle;
      SelectDrScan:   state_next = tms ? SelectIrScan : CaptureDr;
      CaptureDr:      state_next = tms ? Exit1Dr : ShiftDr;
      ShiftDr:        state_next = tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        state_next = tms ? UpdateDr : PauseDr;
      PauseDr:        state_next = tms ? Exit2Dr : PauseDr;
      Exit2Dr:        state_next = tms ? UpdateDr : ShiftDr;
      UpdateDr:       state_next = tms ? SelectDrScan : RunTestIdle;
      SelectIrScan:   state_next = tms ? TestLogicReset : CaptureIr;
      CaptureIr:      state_next = tms ? Exit1Ir : ShiftIr;
      ShiftIr:        state_next = tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        state_next = tms ? UpdateIr : PauseIr;
      PauseIr:        state_next = tms ? Exit2Ir : PauseIr;
      Exit2Ir:        state_next = tms ? UpdateIr : ShiftIr;
      UpdateIr:       state_next = tms ? SelectDrScan : RunTestIdle;
      default:        state_next = TestLogicReset;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TestLogicReset;
    else
      state <= state_next;
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic       ir_shift_clk;

  mxu_icg u_ir_shift_gate (
    .clk     (tck),
    .en      (state == CaptureIr || state == ShiftIr),
    .test_en (test_en),
    .gclk    (ir_shift_clk)
  );

  always_ff @(posedge ir_shift_clk) begin
    if (state == CaptureIr)
      ir_shift <= 4'b0101;
    else
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= InstrIdcode;
    else if (state == TestLogicReset)
      instruction <= InstrIdcode;
    else if (state == UpdateIr)
      instruction <= ir_shift;
  end

  // data registers
  // EXTEST (0000), SAMPLE/PRELOAD (0010) and every unlisted opcode select the
  // one-bit bypass path because the block has no boundary register
  logic        select_idcode;
  logic        select_status;
  logic        select_control;
  logic [31:0] dr_shift;
  logic        dr_shift_clk;

  assign select_idcode = instruction == InstrIdcode;
  assign select_status = instruction == InstrMbistStatus;
  assign select_control = instruction == InstrMbistCtrl;

  // mbist status
  // The engine holds its result word from the edge that sets done until the next run sets it
  // again, so the word is loaded beside the synchronized done and read from one register rank.
  logic        start_event;
  logic        done_sync;
  logic        status_pending;
  logic [23:0] status;

  assign start_event = state == UpdateDr && select_control && dr_shift[0];

  mxu_sync u_done_sync (
    .clk    (tck),
    .rst_ni (trst_n),
    .d      (mbist_done),
    .q      (done_sync)
  );

  // A started run clears done in the engine, but the old done can still stand in the
  // synchronizer for two edges, so nothing is loaded until it has been seen low.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      status_pending <= 1'b0;
    else if (state == TestLogicReset)
      status_pending <= 1'b0;
    else if (start_event)
      status_pending <= 1'b1;
    else if (!done_sync)
      status_pending <= 1'b0;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      status <= '0;
    else if (state == TestLogicReset || start_event || !done_sync)
      status <= '0;
    else if (!status[0] && !status_pending && !mbist_start_req)
      status <= {mbist_fail, mbist_pass, 1'b1};
  end

  // status check
  always_ff @(posedge tck) begin
    if (trst_n && status[0])
      status_matches_result: assert (status[23:1] == {mbist_fail, mbist_pass});
  end

  mxu_icg u_dr_shift_gate (
    .clk     (tck),
    .en      (state == CaptureDr || state == ShiftDr),
    .test_en (test_en),
    .gclk    (dr_shift_clk)
  );

  always_ff @(posedge dr_shift_clk) begin
    if (state == CaptureDr) begin
      if (select_idcode)
        dr_shift <= IdcodeValue;
      else if (select_status)
        dr_shift <= {8'd0, status};
      else
        dr_shift <= '0;
    end else if (select_idcode) begin
      dr_shift <= {tdi, dr_shift[31:1]};
    end else if (select_status) begin
      dr_shift <= {8'd0, tdi, dr_shift[23:1]};
    end else begin
      dr_shift <= {31'd0, tdi};
    end
  end

  // mbist start handshake
  logic start_ack_sync;

  mxu_sync u_start_ack_sync (
    .clk    (tck),
    .rst_ni (trst_n),
    .d      (mbist_start_ack),
    .q      (start_ack_sync)
  );

  // reset with the controller to withdraw the request with tck stopped
  // the request rises on the falling edge in Update-DR, where 1149.1 updates a data register, so the
  // engine blocks its descriptor port before the controller reaches Run-Test/Idle
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_start_req <= 1'b0;
    else if (state == TestLogicReset)
      mbist_start_req <= 1'b0;
    else if (start_event)
      mbist_start_req <= 1'b1;
    else if (start_ack_sync)
      mbist_start_req <= 1'b0;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_stop_req <= 1'b1;
    else
      mbist_stop_req <= state_next == TestLogicReset;
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == ShiftIr)
      tdo <= ir_shift[0];
    else if (state == ShiftDr)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
