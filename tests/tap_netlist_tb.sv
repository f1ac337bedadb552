`timescale 1ns/1ps

module tap_netlist_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam real TIME_LIMIT = 200000.0;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  // a register longer than FLUSH bits shows no marker and fails its length check
  localparam int FLUSH = 40;

  // an MBIST run is 5,127 clk cycles, about 3.4 us
  localparam int STATUS_READS = 20;
  localparam real RUN_WAIT = 6000.0;

  // expected values, which a bad case can replace
  logic [31:0] idcode_value = 32'h1A5C_0001;
  logic [3:0]  ir_capture = 4'b0101;
  int          idcode_length = 32;
  int          control_length = 1;
  int          status_length = 24;
  int          bypass_length = 1;

  // clocks
  real  clk_period = 0.666;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit   tck_running = 1'b1;

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // tck stops low
  initial
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_running || tck)
        tck = ~tck;
    end

  // ports
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         desc_ready;
  logic         ahb_hreadyout;

  mxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data('0),
    .ptw_req_valid(),
    .ptw_req_ready(1'b1),
    .ptw_req_id(),
    .ptw_req_vpn(),
    .ptw_rsp_valid(1'b0),
    .ptw_rsp_id('0),
    .ptw_rsp_vpn('0),
    .ptw_rsp_ppn('0),
    .ptw_rsp_fault(1'b0),
    .m_axi_awvalid(),
    .m_axi_awready(1'b1),
    .m_axi_awid(),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_wvalid(),
    .m_axi_wready(1'b1),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(),
    .m_axi_bid('0),
    .m_axi_bresp('0),
    .m_axi_arvalid(),
    .m_axi_arready(1'b1),
    .m_axi_arid(),
    .m_axi_araddr(),
    .m_axi_arlen(),
    .m_axi_arsize(),
    .m_axi_arburst(),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(),
    .m_axi_rid('0),
    .m_axi_rdata('0),
    .m_axi_rresp('0),
    .m_axi_rlast(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(),
    .ahb_hresp(),
    .irq()
  );

  // results
  int checks = 0;
  int failures = 0;
  int ir_scans = 0;
  int ir_wrong = 0;
  logic [3:0] ir_first_wrong;
  int quiet_samples = 0;
  int quiet_wrong = 0;

  task automatic check(input bit ok, input string name, input string text);
    checks++;
    if (ok) begin
      $display("%s %s PASS", name, text);
    end else begin
      failures++;
      $error("%s %s", name, text);
      $display("%s %s FAIL", name, text);
    end
  endtask

  // controller model, for the samples that must be 0
  typedef enum logic [3:0] {
    TestLogicReset,
    RunTestIdle,
    SelectDrScan,
    CaptureDr,
    ShiftDr,
    Exit1Dr,
    PauseDr,
    Exit2Dr,
    UpdateDr,
    SelectIrScan,
    CaptureIr,
    ShiftIr,
    Exit1Ir,
    PauseIr,
    Exit2Ir,
    UpdateIr
  } tap_state_e;

  tap_state_e state;

  function automatic tap_state_e state_next(input tap_state_e current, input logic mode);
    case (current)
      TestLogicReset: return mode ? TestLogicReset : RunTestIdle;
      RunTestIdle:    return mode ? SelectDrScan : RunTestIdle;
      SelectDrScan:   return mode ? SelectIrScan : CaptureDr;
      CaptureDr:      return mode ? Exit1Dr : ShiftDr;
      ShiftDr:        return mode ? Exit1Dr : ShiftDr;
      Exit1Dr:        return mode ? UpdateDr : PauseDr;
      PauseDr:        return mode ? Exit2Dr : PauseDr;
      Exit2Dr:        return mode ? UpdateDr : ShiftDr;
      UpdateDr:       return mode ? SelectDrScan : RunTestIdle;
      SelectIrScan:   return mode ? TestLogicReset : CaptureIr;
      CaptureIr:      return mode ? Exit1Ir : ShiftIr;
      ShiftIr:        return mode ? Exit1Ir : ShiftIr;
      Exit1Ir:        return mode ? UpdateIr : PauseIr;
      PauseIr:        return mode ? Exit2Ir : PauseIr;
      Exit2Ir:        return mode ? UpdateIr : ShiftIr;
      default:        return mode ? SelectDrScan : RunTestIdle;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TestLogicReset;
    end else begin
      if (state != ShiftDr && state != ShiftIr) begin
        quiet_samples++;
        if (tdo !== 1'b0)
          quiet_wrong++;
      end
      state <= state_next(state, tms);
    end
  end

  // one tck cycle, inputs set on the falling edge and tdo sampled on the rising one
  task automatic step(input bit mode, input bit data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic walk(input string modes);
    logic unused;
    for (int i = 0; i < modes.len(); i++)
      step(modes[i] == "1", 1'b0, unused);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    walk("1100");
    for (int i = 0; i < 4; i++)
      step(i == 3, instruction[i], captured[i]);
    walk("10");
    ir_scans++;
    if (captured !== ir_capture) begin
      if (ir_wrong == 0)
        ir_first_wrong = captured;
      ir_wrong++;
    end
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = 'x;
    walk("100");
    for (int i = 0; i < length; i++)
      step(i == length - 1, data_in[i], data_out[i]);
    walk("10");
  endtask

  // FLUSH zeros, a one, then zeros: the one comes out after as many bits as the register holds
  task automatic measure(output int length, output logic [127:0] captured);
    logic [127:0] data_in;
    int ones;
    data_in = '0;
    data_in[FLUSH] = 1'b1;
    scan_dr(2 * FLUSH, data_in, captured);
    length = -1;
    ones = 0;
    for (int i = FLUSH; i < 2 * FLUSH; i++)
      if (captured[i] === 1'b1) begin
        ones++;
        if (length < 0)
          length = i - FLUSH;
      end
    if (ones != 1 || $isunknown(captured[2 * FLUSH - 1:0]))
      length = -1;
  endtask

  function automatic string length_text(input int length);
    return length < 0 ? "no register between tdi and tdo" : $sformatf("%0d-bit register", length);
  endfunction

  function automatic string instruction_name(input logic [3:0] instruction);
    case (instruction)
      IDCODE:       return "IDCODE";
      MBIST_CTRL:   return "MBIST_CTRL";
      MBIST_STATUS: return "MBIST_STATUS";
      default:      return "BYPASS";
    endcase
  endfunction

  // the data register that follows a reset must be IDCODE
  task automatic expect_idcode(input string name, input string text);
    int length;
    logic [127:0] captured;
    measure(length, captured);
    check(length == idcode_length && captured[31:0] === idcode_value, name,
          $sformatf("%s: %s, %h captured, expected %0d bits, %h", text, length_text(length), captured[31:0],
                    idcode_length, idcode_value));
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [127:0] captured;
    scan_ir(MBIST_STATUS);
    scan_dr(24, '0, captured);
    status = captured[23:0];
  endtask

  task automatic start_mbist();
    logic [127:0] captured;
    scan_ir(MBIST_CTRL);
    scan_dr(1, 128'h1, captured);
  endtask

  // full run from start to done, read through MBIST_STATUS
  task automatic run_mbist(input string name);
    logic [23:0] status;
    logic ready_before;
    int reads;
    int busy_ready;
    realtime started;
    logic [127:0] captured;
    start_mbist();
    started = $realtime;
    repeat (2)
      walk("0");
    check(desc_ready === 1'b0, name, $sformatf("desc_ready %b two tck cycles after the start, expected 0", desc_ready));
    reads = 0;
    busy_ready = 0;
    scan_ir(MBIST_STATUS);
    do begin
      ready_before = desc_ready;
      scan_dr(24, '0, captured);
      status = captured[23:0];
      reads++;
      if (status[0] !== 1'b1 && ready_before !== 1'b0)
        busy_ready++;
    end while (status[0] !== 1'b1 && reads < STATUS_READS);
    check(status[0] === 1'b1 && status[1] === 1'b1 && status[23:2] === '0, name,
          $sformatf("status %h after %0d reads, %0.0f ns from the start: done %b, pass %b, fail bits %h, expected done, pass and no fail bits",
                    status, reads, $realtime - started, status[0], status[1], status[23:2]));
    check(busy_ready == 0, name, $sformatf("desc_ready high before %0d of the reads that showed the run going, expected none", busy_ready));
    walk("0000000000");
    check(desc_ready === 1'b1, name, $sformatf("desc_ready %b ten tck cycles after done, expected 1", desc_ready));
  endtask

  // a run cut short: done stays low and the descriptor port opens again
  task automatic expect_stopped(input string name, input string text);
    logic [23:0] status;
    repeat (int'(RUN_WAIT / TCK_PERIOD))
      walk("0");
    read_status(status);
    check(status[0] === 1'b0 && desc_ready === 1'b1, name,
          $sformatf("%s: done %b and desc_ready %b %0.0f ns later, expected 0 and 1", text, status[0], desc_ready, RUN_WAIT));
  endtask

  task automatic pulse_trst();
    @(negedge tck);
    tms = 1'b1;
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b0;
    #(2.0 * TCK_PERIOD);
    @(negedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b1;
  endtask

  initial begin
    int length;
    logic [127:0] captured;
    logic sampled;
    void'($value$plusargs("idcode=%h", idcode_value));
    void'($value$plusargs("ir_capture=%b", ir_capture));
    void'($value$plusargs("idcode_length=%d", idcode_length));
    void'($value$plusargs("control_length=%d", control_length));
    void'($value$plusargs("status_length=%d", status_length));
    void'($value$plusargs("bypass_length=%d", bypass_length));

    // power-up: every reset low, tms held low under trst_n, which must keep Test-Logic-Reset
    begin
      int low;
      low = 0;
      for (int i = 0; i < 6; i++) begin
        @(negedge tck);
        tms = 1'b0;
        #(TCK_PERIOD / 4.0);
        low += tdo === 1'b0;
      end
      check(low == 6, "tap_reset_trst", $sformatf("tdo 0 at %0d of 6 samples under trst_n at power-up", low));
    end
    tms = 1'b1;
    repeat (20)
      @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(negedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b1;
    @(posedge clk);
    #(clk_period / 3.0);
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk);
    check(desc_ready === 1'b1, "tap_engine", $sformatf("desc_ready %b after the resets, expected 1", desc_ready));

    walk("0");
    expect_idcode("tap_reset_trst", "at power-up, no instruction loaded");

    // every opcode: capture, length and captured value
    for (int code = 0; code < 16; code++) begin
      logic [3:0] instruction;
      int expected;
      bit captured_ok;
      string captured_text;
      instruction = code;
      scan_ir(instruction);
      measure(length, captured);
      case (instruction)
        IDCODE: begin
          expected = idcode_length;
          captured_ok = captured[31:0] === idcode_value;
          captured_text = $sformatf("captured %h, expected %h", captured[31:0], idcode_value);
        end
        MBIST_STATUS: begin
          expected = status_length;
          captured_ok = captured[0] === 1'b0;
          captured_text = $sformatf("done %b before any run, expected 0", captured[0]);
        end
        MBIST_CTRL: begin
          expected = control_length;
          captured_ok = captured[0] === 1'b0;
          captured_text = $sformatf("captured %b, expected 0", captured[0]);
        end
        default: begin
          expected = bypass_length;
          captured_ok = captured[0] === 1'b0;
          captured_text = $sformatf("captured %b, expected 0", captured[0]);
        end
      endcase
      check(length == expected && captured_ok, "tap_register",
            $sformatf("%b %s: %s, expected %0d bits, %s", instruction, instruction_name(instruction), length_text(length),
                      expected, captured_text));
    end

    // five tms highs from the states farthest from Test-Logic-Reset, with BYPASS loaded
    begin
      string starts [4];
      string paths [4];
      starts = '{"Shift-DR", "Pause-DR", "Shift-IR", "Pause-IR"};
      paths = '{"100", "1010", "1100", "110010"};
      foreach (starts[i]) begin
        scan_ir(BYPASS);
        walk(paths[i]);
        walk("11111");
        walk("0");
        expect_idcode("tap_reset_tms", $sformatf("five tms highs from %s", starts[i]));
      end
    end

    // trst_n with tck stopped in Pause-DR
    scan_ir(BYPASS);
    walk("1010");
    tck_running = 1'b0;
    #(2.0 * TCK_PERIOD);
    tms = 1'b0;
    trst_n = 1'b0;
    #(2.0 * TCK_PERIOD);
    sampled = tdo;
    tms = 1'b1;
    #(TCK_PERIOD / 2.0);
    trst_n = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck_running = 1'b1;
    check(sampled === 1'b0, "tap_reset_trst", $sformatf("tdo %b under trst_n with tck stopped, expected 0", sampled));
    walk("0");
    expect_idcode("tap_reset_trst", "trst_n with tck stopped in Pause-DR");

    // trst_n in Shift-DR of IDCODE, whose first bit out is 1
    walk("100");
    @(negedge tck);
    #(TCK_PERIOD / 4.0);
    sampled = tdo;
    check(sampled === 1'b1, "tap_reset_trst", $sformatf("tdo %b in Shift-DR of IDCODE before trst_n, expected 1", sampled));
    trst_n = 1'b0;
    #2.0;
    sampled = tdo;
    check(sampled === 1'b0, "tap_reset_trst", $sformatf("tdo %b 2 ns after trst_n in Shift-DR, expected 0", sampled));
    tms = 1'b1;
    @(negedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b1;
    walk("10");
    expect_idcode("tap_reset_trst", "trst_n with tck running in Shift-DR");

    // MBIST, then runs stopped by trst_n and by Test-Logic-Reset, then one more full run
    run_mbist("tap_mbist");

    start_mbist();
    repeat (10)
      walk("0");
    check(desc_ready === 1'b0, "tap_mbist_stop", $sformatf("desc_ready %b ten tck cycles into the run, expected 0", desc_ready));
    pulse_trst();
    walk("0");
    expect_stopped("tap_mbist_stop", "trst_n ten tck cycles into the run");

    start_mbist();
    repeat (10)
      walk("0");
    check(desc_ready === 1'b0, "tap_mbist_stop", $sformatf("desc_ready %b ten tck cycles into the run, expected 0", desc_ready));
    walk("111110");
    expect_stopped("tap_mbist_stop", "Test-Logic-Reset by tms ten tck cycles into the run");

    run_mbist("tap_mbist_again");

    check(ir_wrong == 0, "tap_ir_capture", $sformatf("%0d of %0d instruction scans captured other than %b%s", ir_wrong, ir_scans,
                                                     ir_capture, ir_wrong ? $sformatf(" (first %b)", ir_first_wrong) : ""));
    check(quiet_wrong == 0, "tap_tdo_quiet", $sformatf("tdo not 0 at %0d of %0d samples outside Shift-IR and Shift-DR",
                                                       quiet_wrong, quiet_samples));
    $display("tap_netlist %0d checks, %0d failed, %0.1f us simulated %s", checks, failures, $realtime / 1000.0,
             failures == 0 ? "PASS" : "FAIL");
    $finish(0);
  end

  initial begin
    #(TIME_LIMIT);
    $error("time limit");
    $display("tap_netlist time limit of %0.0f ns reached after %0d checks FAIL", TIME_LIMIT, checks);
    $finish(0);
  end

endmodule
