module mxu_csr (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            clk,
  input  logic            rst_ni,
  input  logic            test_en,

  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hresp,
  output logic            irq,

  output logic            csr_stop,
  output logic            csr_cmd_valid,
  output logic            csr_cmd_slot,
  output logic [1:0]      csr_cmd_action,
  output logic [7:0]      csr_cmd_seq,
  input  logic            cmd_accept,
  input  logic            cmd_reject,
  output logic            csr_inv_valid,
  output logic            csr_inv_all,
  output logic [35:0]     csr_inv_vpn,
  input  logic            tlb_inv_busy,
  input  logic [1:0]      slot_full,
  input  logic [1:0]      slot_kind,
  input  logic [1:0][5:0] slot_resume,
  input  logic [1:0][7:0] slot_seq,
  input  logic [1:0][47:0] slot_va,
  input  logic [1:0][7:0] slot_tag,
  input  logic            eng_busy,
  input  logic            eng_stopped,
  input  logic            tile_done,
  input  logic            bus_err,
  input  logic            late_fault
);

  localparam int SnapshotWidth = 146;

  localparam logic [9:0] AddrId = 10'h000;
  localparam logic [9:0] AddrCtrl = 10'h001;
  localparam logic [9:0] AddrStatus = 10'h002;
  localparam logic [9:0] AddrIrqEn = 10'h003;
  localparam logic [9:0] AddrEpoch = 10'h004;
  localparam logic [9:0] AddrTilesDone = 10'h005;
  localparam logic [9:0] AddrSlot0Status = 10'h008;
  localparam logic [9:0] AddrSlot0VaLo = 10'h009;
  localparam logic [9:0] AddrSlot0VaHi = 10'h00A;
  localparam logic [9:0] AddrSlot1Status = 10'h010;
  localparam logic [9:0] AddrSlot1VaLo = 10'h011;
  localparam logic [9:0] AddrSlot1VaHi = 10'h012;
  localparam logic [9:0] AddrSlotCmd = 10'h018;
  localparam logic [9:0] AddrTlbInv = 10'h019;
  localparam logic [9:0] AddrTlbInvVpnLo = 10'h01A;
  localparam logic [9:0] AddrTlbInvVpnHi = 10'h01B;

  localparam logic [31:0] IdValue = 32'h4D58_0108;

  // engine reset flag
  // the flag is set by rst_ni and held until the hclk side has seen it, to count
  // an engine reset shorter than an hclk period as well
  logic reset_flag;
  logic reset_flag_sync;
  logic reset_flag_seen;
  logic reset_flag_seen_sync;
  logic engine_reset;
  logic reset_event;
  logic reset_flag_clk;
  logic reset_seen_clk;

  mxu_icg u_reset_flag_gate (
    .clk     (clk),
    .en      (!rst_ni | reset_flag_seen_sync),
    .test_en (test_en),
    .gclk    (reset_flag_clk)
  );

  always_ff @(posedge reset_flag_clk) begin
    if (!rst_ni)
      reset_flag <= 1'b1;
    else
      reset_flag <= 1'b0;
  end

  mxu_sync u_reset_flag_sync (
    .clk    (hclk),
    .rst_ni (1'b1),
    .d      (reset_flag),
    .q      (reset_flag_sync)
  );

  mxu_icg u_reset_seen_gate (
    .clk     (hclk),
    .en      (!hresetn | (reset_flag_sync != reset_flag_seen)),
    .test_en (test_en),
    .gclk    (reset_seen_clk)
  );

  // follows the flag through hresetn because a reset at power-up must not count
  always_ff @(posedge reset_seen_clk)
    reset_flag_seen <= reset_flag_sync;

  mxu_sync u_reset_seen_sync (
    .clk    (clk),
    .rst_ni (rst_ni),
    .d      (reset_flag_seen),
    .q      (reset_flag_seen_sync)
  );

  assign engine_reset = reset_flag_sync;
  assign reset_event = hresetn & reset_flag_sync & !reset_flag_seen;

  // stop level
  logic ctrl_stop;

  mxu_sync u_stop_sync (
    .clk    (clk),
    .rst_ni (1'b1),
    .d      (ctrl_stop),
    .q      (csr_stop)
  );

  // engine snapshot
  logic [SnapshotWidth-1:0] engine_levels;
  logic [SnapshotWidth-1:0] snapshot;
  logic [SnapshotWidth-1:0] snapshot_next;
  logic                     snapshot_update;
  logic                     snap_stopped;
  logic                     snap_inv_busy;
  logic [1:0]               snap_full;
  logic [1:0]               snap_kind;
  logic [1:0][5:0]          snap_resume;
  logic [1:0][7:0]          snap_seq;
  logic [1:0][47:0]         snap_va;
  logic [1:0][7:0]          snap_tag;

  assign engine_levels = {slot_tag, slot_va, slot_seq, slot_resume, slot_kind, slot_full, tlb_inv_busy, eng_stopped};

  mxu_csr_snapshot #(.W(SnapshotWidth)) u_snapshot (
    .clk          (clk),
    .rst_ni       (rst_ni),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_en      (test_en),
    .engine_data  (engine_levels),
    .engine_reset (engine_reset),
    .data         (snapshot),
    .data_next    (snapshot_next),
    .update       (snapshot_update)
  );

  assign {snap_tag, snap_va, snap_seq, snap_resume, snap_kind, snap_full, snap_inv_busy, snap_stopped} = snapshot;

  // busy level
  // busy takes its own synchronizer rather than the snapshot, whose handshake
  // refreshes only every 20 ns, so a read soon after the last write response sees it.
  // hresetn leaves it running, because busy must be right in the first cycle after.
  logic busy_sync;

  mxu_sync u_busy_sync (
    .clk    (hclk),
    .rst_ni (1'b1),
    .d      (eng_busy),
    .q      (busy_sync)
  );

  // engine events
  logic bus_err_event;
  logic late_fault_event;

  mxu_csr_event u_bus_err_event (
    .clk          (clk),
    .rst_ni       (rst_ni),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_en      (test_en),
    .pulse        (bus_err),
    .event_seen   (bus_err_event)
  );

  mxu_csr_event u_late_fault_event (
    .clk          (clk),
    .rst_ni       (rst_ni),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_en      (test_en),
    .pulse        (late_fault),
    .event_seen   (late_fault_event)
  );

  // tile count
  logic [15:0] tiles_count;
  logic [15:0] tiles_count_next;
  logic [15:0] tiles_gray;
  logic [15:0] tiles_gray_sync;
  logic [15:0] tiles_gray_delayed;
  logic [15:0] tiles_done;
  logic        tiles_clk;
  logic        tiles_delayed_clk;

  assign tiles_count_next = tiles_count + 16'd1;

  mxu_icg u_tiles_gate (
    .clk     (clk),
    .en      (!rst_ni | tile_done),
    .test_en (test_en),
    .gclk    (tiles_clk)
  );

  always_ff @(posedge tiles_clk) begin
    if (!rst_ni) begin
      tiles_count <= '0;
      tiles_gray <= '0;
    end else begin
      tiles_count <= tiles_count_next;
      tiles_gray <= tiles_count_next ^ (tiles_count_next >> 1);
    end
  end

  mxu_sync #(.W(16)) u_tiles_sync (
    .clk    (hclk),
    .rst_ni (1'b1),
    .d      (tiles_gray),
    .q      (tiles_gray_sync)
  );

  mxu_icg u_tiles_delayed_gate (
    .clk     (hclk),
    .en      (!hresetn | (tiles_gray_sync != tiles_gray_delayed)),
    .test_en (test_en),
    .gclk    (tiles_delayed_clk)
  );

  // the extra stage keeps an engine reset, which clears the count, from being
  // seen here before engine_reset has risen through its own synchronizer
  always_ff @(posedge tiles_delayed_clk)
    tiles_gray_delayed <= tiles_gray_sync;

  for (genvar i = 0; i < 16; i++) begin : g_tiles_binary
    assign tiles_done[i] = ^tiles_gray_delayed[15:i];
  end

  // data phase
  logic       select;
  logic       word_access;
  logic       mapped;
  logic       phase_read;
  logic       phase_write;
  logic       phase_error;
  logic       error_second;
  logic [9:0] phase_addr;
  logic       phase_clk;
  logic       addr_clk;

  assign select = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  always_comb begin
    case (ahb_haddr[11:2])
      AddrId, AddrCtrl, AddrStatus, AddrIrqEn, AddrEpoch, AddrTilesDone,
      AddrSlot0Status, AddrSlot0VaLo, AddrSlot0VaHi,
      AddrSlot1Status, AddrSlot1VaLo, AddrSlot1VaHi,
      AddrSlotCmd, AddrTlbInv, AddrTlbInvVpnLo, AddrTlbInvVpnHi:
        mapped = 1'b1;
      default:
        mapped = 1'b0;
    endcase
  end

  mxu_icg u_phase_gate (
    .clk     (hclk),
    .en      (!hresetn | ahb_hready | phase_error | error_second),
    .test_en (test_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!hresetn) begin
      phase_read <= 1'b0;
      phase_write <= 1'b0;
      phase_error <= 1'b0;
      error_second <= 1'b0;
    end else begin
      phase_read <= select & !ahb_hwrite & mapped & word_access;
      phase_write <= select & ahb_hwrite & mapped & word_access;
      phase_error <= select & !(mapped & word_access);
      error_second <= phase_error;
    end
  end

  mxu_icg u_addr_gate (
    .clk     (hclk),
    .en      (select),
    .test_en (test_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk)
    phase_addr <= ahb_haddr[11:2];

  assign ahb_hreadyout = !phase_error;
  assign ahb_hresp = phase_error | error_second;

  // register writes
  logic write_ctrl;
  logic write_status;
  logic write_irq_en;
  logic write_slot_cmd;
  logic write_tlb_inv;
  logic write_vpn_lo;
  logic write_vpn_hi;

  assign write_ctrl = phase_write & (phase_addr == AddrCtrl);
  assign write_status = phase_write & (phase_addr == AddrStatus);
  assign write_irq_en = phase_write & (phase_addr == AddrIrqEn);
  assign write_slot_cmd = phase_write & (phase_addr == AddrSlotCmd);
  assign write_tlb_inv = phase_write & (phase_addr == AddrTlbInv);
  assign write_vpn_lo = phase_write & (phase_addr == AddrTlbInvVpnLo);
  assign write_vpn_hi = phase_write & (phase_addr == AddrTlbInvVpnHi);

  // control registers
  logic [5:0]  irq_en;
  logic [31:0] inv_vpn_low;
  logic [3:0]  inv_vpn_high;
  logic        control_clk;
  logic        vpn_lo_clk;
  logic        vpn_hi_clk;

  mxu_icg u_control_gate (
    .clk     (hclk),
    .en      (!hresetn | write_ctrl | write_irq_en),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!hresetn) begin
      ctrl_stop <= 1'b0;
      irq_en <= 6'h3F;
    end else begin
      if (write_ctrl)
        ctrl_stop <= ahb_hwdata[0];
      if (write_irq_en)
        irq_en <= ahb_hwdata[5:0];
    end
  end

  mxu_icg u_vpn_lo_gate (
    .clk     (hclk),
    .en      (!hresetn | write_vpn_lo),
    .test_en (test_en),
    .gclk    (vpn_lo_clk)
  );

  always_ff @(posedge vpn_lo_clk) begin
    if (!hresetn)
      inv_vpn_low <= '0;
    else
      inv_vpn_low <= ahb_hwdata;
  end

  mxu_icg u_vpn_hi_gate (
    .clk     (hclk),
    .en      (!hresetn | write_vpn_hi),
    .test_en (test_en),
    .gclk    (vpn_hi_clk)
  );

  always_ff @(posedge vpn_hi_clk) begin
    if (!hresetn)
      inv_vpn_high <= '0;
    else
      inv_vpn_high <= ahb_hwdata[3:0];
  end

  // slot command
  logic       command_slot;
  logic [1:0] command_action;
  logic [7:0] command_seq;
  logic [7:0] command_epoch;
  logic [7:0] epoch;
  logic       command_fits;
  logic       command_start;
  logic       command_busy;
  logic       command_done;
  logic       command_rejected;
  logic       command_dropped;

  assign command_slot = ahb_hwdata[0];
  assign command_action = ahb_hwdata[2:1];
  assign command_seq = ahb_hwdata[15:8];
  assign command_epoch = ahb_hwdata[23:16];

  assign command_fits = (command_action == 2'd1 || command_action == 2'd2)
                      && command_epoch == epoch
                      && snap_full[command_slot]
                      && command_seq == snap_seq[command_slot]
                      && !engine_reset
                      && !command_busy;

  assign command_start = write_slot_cmd & command_fits;

  mxu_csr_command #(.W(11), .WAIT_RESPONSE(1'b1)) u_slot_command (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clk                  (clk),
    .rst_ni               (rst_ni),
    .test_en              (test_en),
    .start                (command_start),
    .start_data           ({command_seq, command_action, command_slot}),
    .engine_reset         (engine_reset),
    .busy                 (command_busy),
    .done                 (command_done),
    .rejected             (command_rejected),
    .dropped              (command_dropped),
    .engine_reset_pending (reset_flag),
    .command_valid        (csr_cmd_valid),
    .command_data         ({csr_cmd_seq, csr_cmd_action, csr_cmd_slot}),
    .response_accept      (cmd_accept),
    .response_reject      (cmd_reject)
  );

  // tlb invalidate
  logic       inv_start;
  logic       inv_busy_crossing;
  logic       inv_done;
  logic [1:0] inv_wait;
  logic       inv_wait_clk;

  assign inv_start = write_tlb_inv & !engine_reset & !inv_busy_crossing;

  mxu_csr_command #(.W(37), .WAIT_RESPONSE(1'b0)) u_inv_command (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clk                  (clk),
    .rst_ni               (rst_ni),
    .test_en              (test_en),
    .start                (inv_start),
    .start_data           ({inv_vpn_high, inv_vpn_low, ahb_hwdata[0]}),
    .engine_reset         (engine_reset),
    .busy                 (inv_busy_crossing),
    .done                 (inv_done),
    .rejected             (),
    .dropped              (),
    .engine_reset_pending (reset_flag),
    .command_valid        (csr_inv_valid),
    .command_data         ({csr_inv_vpn, csr_inv_all}),
    .response_accept      (1'b0),
    .response_reject      (1'b0)
  );

  // an invalidation stays busy until two snapshots have completed after its
  // delivery, because the first one may have been taken before the TLB saw it.
  // hresetn drops a request that has not crossed and the answer to one that has,
  // so an invalidation open at hresetn waits for two snapshots after it instead.
  mxu_icg u_inv_wait_gate (
    .clk     (hclk),
    .en      (!hresetn | engine_reset | inv_start | inv_done | snapshot_update),
    .test_en (test_en),
    .gclk    (inv_wait_clk)
  );

  always_ff @(posedge inv_wait_clk) begin
    if (engine_reset)
      inv_wait <= 2'd0;
    else if (!hresetn)
      inv_wait <= (inv_busy_crossing || inv_wait != 2'd0) ? 2'd2 : 2'd0;
    else if (inv_start)
      inv_wait <= 2'd3;
    else if (inv_done)
      inv_wait <= 2'd2;
    else if (snapshot_update && (inv_wait == 2'd2 || inv_wait == 2'd1))
      inv_wait <= inv_wait - 2'd1;
  end

  // stopped waits for two snapshots after a CTRL write or the answer to a slot
  // command, because a snapshot taken before the engine saw either can still show it
  logic [1:0] stop_wait;
  logic       stop_wait_clk;

  mxu_icg u_stop_wait_gate (
    .clk     (hclk),
    .en      (!hresetn | write_ctrl | command_start | command_done | command_dropped | snapshot_update),
    .test_en (test_en),
    .gclk    (stop_wait_clk)
  );

  always_ff @(posedge stop_wait_clk) begin
    if (!hresetn)
      stop_wait <= 2'd0;
    else if (command_start)
      stop_wait <= 2'd3;
    else if (command_done || command_dropped || (write_ctrl && stop_wait != 2'd3))
      stop_wait <= 2'd2;
    else if (snapshot_update && (stop_wait == 2'd2 || stop_wait == 2'd1))
      stop_wait <= stop_wait - 2'd1;
  end

  // sticky status and epoch
  logic rst_seen;
  logic cmd_err;
  logic bus_err_seen;
  logic late_fault_seen;
  logic cmd_err_local;
  logic status_clk;

  assign cmd_err_local = (write_slot_cmd & !command_fits) | command_dropped;

  mxu_icg u_status_gate (
    .clk     (hclk),
    .en      (!hresetn | write_status | reset_event | cmd_err_local | command_done | bus_err_event | late_fault_event),
    .test_en (test_en),
    .gclk    (status_clk)
  );

  // a cause that arrives with its clearing write stays set
  always_ff @(posedge status_clk) begin
    if (!hresetn) begin
      rst_seen <= 1'b0;
      cmd_err <= 1'b0;
      bus_err_seen <= 1'b0;
      late_fault_seen <= 1'b0;
      epoch <= '0;
    end else begin
      rst_seen <= reset_event | (rst_seen & !(write_status & ahb_hwdata[8]));
      cmd_err <= cmd_err_local | (command_done & command_rejected) | (cmd_err & !(write_status & ahb_hwdata[9]));
      bus_err_seen <= bus_err_event | (bus_err_seen & !(write_status & ahb_hwdata[10]));
      late_fault_seen <= late_fault_event | (late_fault_seen & !(write_status & ahb_hwdata[11]));
      if (reset_event)
        epoch <= epoch + 8'd1;
    end
  end

  // slot fill epoch
  logic [1:0][7:0] slot_epoch;
  logic [1:0]      slot_filled;
  logic [1:0]      slot_epoch_clk;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_filled[s] = snapshot_update
                          & snapshot_next[2 + s]
                          & (!snap_full[s] | (snapshot_next[18 + 8 * s +: 8] != snap_seq[s]));

    mxu_icg u_epoch_gate (
      .clk     (hclk),
      .en      (!hresetn | snapshot_update),
      .test_en (test_en),
      .gclk    (slot_epoch_clk[s])
    );

    // engine data is read only under the capture enable
    always_ff @(posedge slot_epoch_clk[s]) begin
      if (!hresetn)
        slot_epoch[s] <= '0;
      else if (slot_filled[s])
        slot_epoch[s] <= epoch;
    end
  end

  // read data
  logic [31:0] status_word;
  logic [1:0][31:0] slot_status_word;

  assign status_word = {20'd0, late_fault_seen, bus_err_seen, cmd_err, rst_seen, 4'd0,
                        snap_inv_busy | (inv_wait != 2'd0), engine_reset,
                        ctrl_stop & snap_stopped & (stop_wait == 2'd0), busy_sync};

  for (genvar s = 0; s < 2; s++) begin : g_slot_word
    assign slot_status_word[s] = {snap_tag[s], slot_epoch[s], snap_seq[s], snap_resume[s], snap_kind[s], snap_full[s]};
  end

  always_comb begin
    ahb_hrdata = '0;
    if (phase_read) begin
      case (phase_addr)
        AddrId:          ahb_hrdata = IdValue;
        AddrCtrl:        ahb_hrdata = {31'd0, ctrl_stop};
        AddrStatus:      ahb_hrdata = status_word;
        AddrIrqEn:       ahb_hrdata = {26'd0, irq_en};
        AddrEpoch:       ahb_hrdata = {24'd0, epoch};
        AddrTilesDone:   ahb_hrdata = engine_reset ? 32'd0 : {16'd0, tiles_done};
        AddrSlot0Status: ahb_hrdata = engine_reset ? 32'd0 : slot_status_word[0];
        AddrSlot0VaLo:   ahb_hrdata = engine_reset ? 32'd0 : snap_va[0][31:0];
        AddrSlot0VaHi:   ahb_hrdata = engine_reset ? 32'd0 : {16'd0, snap_va[0][47:32]};
        AddrSlot1Status: ahb_hrdata = engine_reset ? 32'd0 : slot_status_word[1];
        AddrSlot1VaLo:   ahb_hrdata = engine_reset ? 32'd0 : snap_va[1][31:0];
        AddrSlot1VaHi:   ahb_hrdata = engine_reset ? 32'd0 : {16'd0, snap_va[1][47:32]};
        AddrTlbInvVpnLo: ahb_hrdata = inv_vpn_low;
        AddrTlbInvVpnHi: ahb_hrdata = {28'd0, inv_vpn_high};
        default:         ahb_hrdata = '0;
      endcase
    end
  end

  // interrupt
  logic [5:0] irq_cause;
  logic       irq_next;
  logic       irq_clk;

  assign irq_cause = {late_fault_seen, bus_err_seen, rst_seen, cmd_err, snap_full};
  assign irq_next = |(irq_cause & irq_en);

  mxu_icg u_irq_gate (
    .clk     (hclk),
    .en      (!hresetn | (irq_next != irq)),
    .test_en (test_en),
    .gclk    (irq_clk)
  );

  always_ff @(posedge irq_clk) begin
    if (!hresetn)
      irq <= 1'b0;
    else
      irq <= irq_next;
  end

endmodule
