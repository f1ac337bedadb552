  task automatic load_verdicts(input string name);
    for (int i = 0; i < 16; i++)
      verdict_buffer[i] = 4'hX;
    $readmemh({"tests/cases/", name, ".cmd.hex"}, verdict_buffer);
    verdict_index = 0;
  endtask

  task automatic set_page_fault(input logic [47:0] va, input bit value);
    u_walker.set_fault(va[47:12], value);
  endtask

  task automatic wait_first_read(input int tag, input int limit);
    int waited;
    waited = 0;
    while (tile_ar[tag] == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_inv_done();
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (status[STATUS_INV_BUSY] && waited < 500);
    if (status[STATUS_INV_BUSY])
      fail("TLB invalidation never completed");
  endtask

  task automatic resubmit_dropped();
    for (int tag = 0; tag < 256; tag++)
      if (tile_state[tag] == TILE_DROPPED)
        submit(tag);
  endtask

  task automatic check_quiet_end();
    for (int tag = 0; tag < 256; tag++) begin
      if (tile_state[tag] == TILE_RUNNING)
        fail($sformatf("tile %0d still open at the end of the run", tag));
      if (tile_state[tag] == TILE_ABORTED && tile_aw[tag] != 0)
        fail($sformatf("aborted tile %0d issued %0d writes", tag, tile_aw[tag]));
    end
  endtask

  task automatic abort_tile(input int tag, input int slot, input logic [7:0] seq, input logic [7:0] epoch,
                            input string what);
    bit accepted;
    if (tile_aw[tag] != 0)
      fail($sformatf("tile %0d issued %0d writes before its abort", tag, tile_aw[tag]));
    slot_command(slot, ACTION_ABORT, seq, epoch, accepted);
    if (accepted)
      tile_state[tag] = TILE_ABORTED;
    expect_verdict(accepted, what);
  endtask

  task automatic reissue_tile(input int slot, input logic [7:0] seq, input logic [7:0] epoch, input string what);
    bit accepted;
    slot_command(slot, ACTION_REISSUE, seq, epoch, accepted);
    expect_verdict(accepted, what);
  endtask

  // sustained workload
  task automatic test_workload();
    longint macs;
    longint span;
    real utilization;
    watchdog_cycles = 60000;
    u_memory.latency = 150;
    u_walker.latency_min = 150;
    u_walker.latency_max = 150;
    for (int tag = 0; tag < 4; tag++)
      place_tile(tag, "workload", $sformatf("workload_t%0d", tag), region(0), 24'd256,
                 region(tag) + 48'h80_0000, region(tag) + 48'hC0_0000, 24'd32, 1'b0);
    for (int tag = 0; tag < 4; tag++)
      submit(tag);
    for (int tag = 0; tag < 4; tag++)
      wait_done(tag, 50000);

    macs = 0;
    for (int tag = 0; tag < 4; tag++)
      macs += longint'(tile_m[tag]) * longint'(tile_k[tag]) * N;
    span = last_b_cycle - first_accept_cycle;
    utilization = 100.0 * real'(macs) / (real'(N * N) * real'(span));
    $display("FIGURE mac_utilization_pct %.2f", utilization);
    $display("FIGURE first_ar_cycle %0d", first_ar_cycle - first_accept_cycle);
    $display("FIGURE last_b_cycle %0d", span);
    $display("FIGURE workload_start_ns %.1f", first_accept_ns);
    $display("FIGURE workload_end_ns %.1f", last_b_ns);
    $display("workload: %0d reads, peak %0d outstanding, %0d walks", u_memory.reads_accepted,
             u_memory.peak_reads, u_walker.walks);
  endtask

  // short and odd tiles, strided rows, disordered walker
  task automatic test_shapes();
    watchdog_cycles = 60000;
    u_memory.latency = 20;
    u_memory.jitter = 40;
    u_memory.ready_pct = 70;
    u_walker.latency_min = 10;
    u_walker.latency_max = 80;
    u_walker.ready_pct = 70;
    u_walker.duplicate_pct = 25;
    u_walker.junk_pct = 3;
    place_plain(1, "m1k8");
    place_plain(2, "m4k12");
    place_plain(3, "m5k20");
    place_plain(4, "m3k40");
    place_plain(5, "m14k72");
    place_plain(6, "m8k24");
    place_plain(7, "m7k8");
    place_strided(8, "m16k36", 24'd4096);
    place_strided(9, "m12k20", 24'd16384);
    place_plain(10, "m9k100");
    place_strided(11, "m128k8", 24'd4096);
    place_plain(12, "m4k256max");
    place_strided(13, "m24k48", 24'd16384);
    for (int tag = 1; tag <= 13; tag++)
      submit(tag);
    for (int tag = 1; tag <= 13; tag++)
      wait_done(tag, 40000);
    $display("shapes: %0d walks, %0d junk responses, peak %0d walks outstanding", u_walker.walks,
             u_walker.junk_sent, u_walker.peak_outstanding);

    // 128 one-row tiles back to back, so that every entry of the write response table sees the bank change
    for (int tag = 8'h40; tag < 8'hC0; tag++)
      place_tile(tag, "m1k8", "m1k8", region(8'h40), 24'd256, region(8'h40) + 48'h80_0000,
                 region(8'h40) + 48'hC0_0000 + 48'(32 * (tag - 8'h40)), 24'd32, 1'b0);
    for (int tag = 8'h40; tag < 8'hC0; tag++)
      submit(tag);
    for (int tag = 8'h40; tag < 8'hC0; tag++)
      wait_done(tag, 5000);
    wait_not_busy(20);
  endtask

  // load, store and weight faults with reissue and abort
  task automatic test_faults();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_va;
    logic [47:0] wgt_va;
    watchdog_cycles = 80000;
    u_memory.latency = 40;
    u_walker.latency_min = 10;
    u_walker.latency_max = 40;
    load_verdicts("faults");
    clear_sticky();
    read_epoch(epoch);

    // load page then reissue, while the next tile runs
    place_strided(8'h21, "m16k64", 24'd4096);
    place_plain(8'h25, "m8k24");
    fault_va = act_beat_va(8'h21, 5, 0);
    set_page_fault(fault_va, 1'b1);
    submit(8'h21);
    submit(8'h25);
    wait_slot(8'h21, 400, slot, status);
    check_slot(8'h21, slot, status, 1'b0, 0, fault_va, epoch);
    wait_done(8'h25, 20000);
    if (tile_aw[8'h21] != 0)
      fail("load-faulted tile stored before its reissue");
    set_page_fault(fault_va, 1'b0);
    reissue_tile(slot, status[15:8], epoch, "reissue after a load fault");
    wait_done(8'h21, 20000);

    // stale seq, stale epoch, abort, abort of an empty slot
    place_strided(8'h22, "m16k64", 24'd4096);
    fault_va = act_beat_va(8'h22, 9, 0);
    set_page_fault(fault_va, 1'b1);
    submit(8'h22);
    wait_slot(8'h22, 400, slot, status);
    check_slot(8'h22, slot, status, 1'b0, 0, fault_va, epoch);
    reissue_tile(slot, status[15:8] - 8'd1, epoch, "reissue with a stale seq");
    abort_tile(8'h22, slot, status[15:8], epoch + 8'd1, "abort with a stale epoch");
    abort_tile(8'h22, slot, status[15:8], epoch, "abort");
    abort_tile(8'h22, slot, status[15:8], epoch, "abort of an empty slot");
    set_page_fault(fault_va, 1'b0);
    wait_cycles(2000);

    // store page
    place_plain(8'h23, "m16k64");
    fault_va = tile_out_va[8'h23];
    set_page_fault(fault_va, 1'b1);
    submit(8'h23);
    wait_slot(8'h23, 400, slot, status);
    check_slot(8'h23, slot, status, 1'b1, 32, fault_va, epoch);
    if (tile_aw[8'h23] != 0)
      fail("store-faulted tile issued writes");
    set_page_fault(fault_va, 1'b0);
    reissue_tile(slot, status[15:8], epoch, "reissue after a store fault");
    wait_done(8'h23, 20000);

    // store page of a 128-row tile, whose save and restore use every row address
    place_plain(8'h26, "m128k8");
    fault_va = tile_out_va[8'h26];
    set_page_fault(fault_va, 1'b1);
    submit(8'h26);
    wait_slot(8'h26, 2000, slot, status);
    check_slot(8'h26, slot, status, 1'b1, 32, fault_va, epoch);
    if (tile_aw[8'h26] != 0)
      fail("store-faulted tile issued writes");
    set_page_fault(fault_va, 1'b0);
    reissue_tile(slot, status[15:8], epoch, "reissue of a 128-row tile after a store fault");
    wait_done(8'h26, 20000);

    // the same again, so that the restore also lands in the other bank
    place_plain(8'h27, "m128k8");
    fault_va = tile_out_va[8'h27];
    set_page_fault(fault_va, 1'b1);
    submit(8'h27);
    wait_slot(8'h27, 2000, slot, status);
    check_slot(8'h27, slot, status, 1'b1, 32, fault_va, epoch);
    if (tile_aw[8'h27] != 0)
      fail("store-faulted tile issued writes");
    set_page_fault(fault_va, 1'b0);
    place_plain(8'h28, "m16k256");
    submit(8'h28);
    wait_first_read(8'h28, 5000);
    reissue_tile(slot, status[15:8], epoch, "second reissue of a 128-row tile after a store fault");
    wait_done(8'h27, 20000);
    wait_done(8'h28, 20000);

    // weight page at k = 100
    wgt_va = region(8'h24) + 48'h80_1000 - 48'd800;
    place_tile(8'h24, "m16k256", "m16k256", region(8'h24), 24'd256, wgt_va, region(8'h24) + 48'hC0_0000,
               24'd32, 1'b0);
    fault_va = wgt_va + 48'd800;
    set_page_fault(fault_va, 1'b1);
    submit(8'h24);
    wait_slot(8'h24, 400, slot, status);
    check_slot(8'h24, slot, status, 1'b0, 100 / N, fault_va, epoch);
    set_page_fault(fault_va, 1'b0);
    reissue_tile(slot, status[15:8], epoch, "reissue after a weight fault");
    wait_done(8'h24, 20000);

    faults_first_weights(epoch);
  endtask

  // the weight page of the first k-block faults twice, and each time its weight slot must be freed, so
  // that a plain tile still finds one. The commands here are outside the model's verdict list.
  task automatic faults_first_weights(input logic [7:0] epoch);
    int slot;
    logic [31:0] status;
    logic [47:0] wgt_va;
    bit accepted;

    for (int tag = 8'h29; tag <= 8'h2A; tag++) begin
      wgt_va = region(tag) + 48'h80_0000;
      place_plain(tag, "m16k64");
      set_page_fault(wgt_va, 1'b1);
      submit(tag);
      wait_slot(tag, 400, slot, status);
      if (slot < 0)
        break;
      check_slot(tag, slot, status, 1'b0, 0, wgt_va, epoch);
      if (tile_aw[tag] != 0)
        fail($sformatf("tile %0d stored before its first weights translated", tag));
      set_page_fault(wgt_va, 1'b0);
      slot_command(slot, tag == 8'h29 ? ACTION_REISSUE : ACTION_ABORT, status[15:8], epoch, accepted);
      if (!accepted)
        fail($sformatf("command after a fault of the first weights of tile %0d rejected", tag));
      else if (tag == 8'h29)
        wait_done(tag, 20000);
      else
        tile_state[tag] = TILE_ABORTED;
    end

    place_plain(8'h2B, "m16k64");
    submit(8'h2B);
    wait_done(8'h2B, 20000);
  endtask

  // both slots full with a tile loading ahead, then a barrier tile
  task automatic test_slots();
    int slot_a;
    int slot_b;
    int slot_d;
    logic [31:0] status_a;
    logic [31:0] status_b;
    logic [31:0] status_d;
    logic [7:0] epoch;
    logic [47:0] fault_a;
    logic [47:0] fault_b;
    logic [47:0] fault_d;
    logic [47:0] missing;
    watchdog_cycles = 80000;
    u_memory.latency = 60;
    u_walker.latency_min = 10;
    u_walker.latency_max = 40;
    load_verdicts("slots");
    clear_sticky();
    read_epoch(epoch);

    place_strided(8'h31, "m16k64", 24'd4096);
    place_plain(8'h32, "m16k64");
    place_plain(8'h33, "m16k256");
    fault_a = act_beat_va(8'h31, 3, 0);
    fault_b = tile_out_va[8'h32];
    set_page_fault(fault_a, 1'b1);
    set_page_fault(fault_b, 1'b1);
    submit(8'h31);
    submit(8'h32);
    submit(8'h33);
    wait_slot(8'h31, 400, slot_a, status_a);
    wait_slot(8'h32, 400, slot_b, status_b);
    check_slot(8'h31, slot_a, status_a, 1'b0, 0, fault_a, epoch);
    check_slot(8'h32, slot_b, status_b, 1'b1, 32, fault_b, epoch);

    // tile 33 is queued with its pages translated, so only the missing slot keeps it from loading
    wait_cycles(3000);
    if (!tile_accepted[8'h33])
      fail("tile 33 not queued while both save slots are full");
    if (!all_pages_translated(8'h33, missing))
      fail($sformatf("tile 33 not translated ahead while both save slots are full, va %h", missing));
    if (tile_ar[8'h33] != 0 || tile_state[8'h33] == TILE_DONE)
      fail($sformatf("tile 33 read %0d beats while tiles 31 and 32 held both save slots", tile_ar[8'h33]));

    set_page_fault(fault_a, 1'b0);
    reissue_tile(slot_a, status_a[15:8], epoch, "reissue with both slots full");
    wait_done(8'h31, 30000);
    wait_done(8'h33, 30000);
    set_page_fault(fault_b, 1'b0);
    reissue_tile(slot_b, status_b[15:8], epoch, "reissue of the store fault");
    wait_done(8'h32, 30000);

    // the barrier tile writes over the inputs of the faulted tile before it
    place_strided(8'h34, "m16k64", 24'd4096);
    place_tile(8'h35, "m1k8", "m1k8", region(8'h35), 24'd256, region(8'h35) + 48'h80_0000,
               tile_act_va[8'h34], 24'd32, 1'b1);
    fault_d = act_beat_va(8'h34, 2, 0);
    set_page_fault(fault_d, 1'b1);
    submit(8'h34);
    submit(8'h35);
    wait_slot(8'h34, 400, slot_d, status_d);
    check_slot(8'h34, slot_d, status_d, 1'b0, 0, fault_d, epoch);
    wait_cycles(3000);
    if (tile_ar[8'h35] != 0 || tile_aw[8'h35] != 0)
      fail("barrier tile moved while the tile before it was saved");
    set_page_fault(fault_d, 1'b0);
    reissue_tile(slot_d, status_d[15:8], epoch, "reissue ahead of a barrier tile");
    wait_done(8'h34, 30000);
    wait_done(8'h35, 30000);
  endtask

  // one k-block tile whose load fault comes late must abort with nothing stored
  task automatic test_late_fault();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_va;
    logic [47:0] out_va;
    watchdog_cycles = 60000;
    u_memory.latency = 40;
    u_walker.latency_min = 10;
    u_walker.latency_max = 30;
    load_verdicts("late");
    clear_sticky();
    read_epoch(epoch);

    out_va = region(8'h51) + 48'h40_0000;
    place_tile(8'h50, "m1k8", "m1k8", region(8'h50), 24'd256, region(8'h50) + 48'h80_0000, out_va,
               24'd32, 1'b0);
    submit(8'h50);
    wait_done(8'h50, 10000);

    place_tile(8'h51, "m128k8", "m128k8", region(8'h51), 24'd4096, region(8'h51) + 48'hE0_0000, out_va,
               24'd32, 1'b0);
    fault_va = act_beat_va(8'h51, 100, 0);
    set_page_fault(fault_va, 1'b1);
    u_walker.extra_delay[fault_va[47:12]] = 3000;
    submit(8'h51);
    wait_slot(8'h51, 1000, slot, status);
    check_slot(8'h51, slot, status, 1'b0, 0, fault_va, epoch);
    abort_tile(8'h51, slot, status[15:8], epoch, "abort of the late-faulted tile");
    wait_cycles(2000);
    u_walker.extra_delay.delete();
    set_page_fault(fault_va, 1'b0);

    place_plain(8'h52, "m7k8");
    submit(8'h52);
    wait_done(8'h52, 10000);
  endtask

  // the output page of a queued tile is moved while its walk is out, and the walker answers that walk,
  // hold cycles after the command, with the frame it read before the move
  task automatic remap_during_walk(input int earlier, input int hold, input bit judge_busy);
    logic [31:0] status;
    logic [47:0] page;
    logic [35:0] vpn;
    logic [27:0] new_ppn;
    logic [39:0] old_frame;
    int answers_before;
    int reads;
    int waited;
    longint command_cycle;
    longint fell_cycle;
    int queued;

    queued = earlier + 1;
    place_plain(earlier, "m16k256");
    place_tile(queued, "m8k24", "m8k24", region(queued), 24'd256, region(queued) + 48'h80_0000,
               region(queued) + 48'hC0_0000, 24'd32, 1'b1);
    page = tile_out_va[queued];
    vpn = page[47:12];
    u_walker.held[vpn] = 1'b1;
    u_walker.read_at_request[vpn] = 1'b1;
    submit(earlier);
    submit(queued);
    while (!tile_accepted[queued])
      @(posedge clk);
    reg_write(REG_CTRL, 32'h1);
    wait_walk(page, 1, 2000);
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
    end while (!status[STATUS_STOPPED] && reads < 2000);
    if (!status[STATUS_STOPPED])
      fail("stale walk: engine never stopped");
    if (tile_state[earlier] != TILE_DONE || tile_ar[queued] != 0)
      fail($sformatf("stale walk: tile %0d in state %0d and barrier tile %0d read %0d beats at the stop", earlier,
                     tile_state[earlier], queued, tile_ar[queued]));

    // move the page and fill its old frame with a pattern
    new_ppn = fresh_ppn();
    for (int row = 0; row < tile_m[queued]; row++) begin
      logic [39:0] pa;
      bit [34:0] beat;
      pa = translate(out_row_va(queued, row));
      beat = {new_ppn, pa[11:5]};
      expected_out[beat] = expected_out[pa[39:5]];
      out_owner[beat] = queued;
      write_count[beat] = 0;
      out_owner.delete(pa[39:5]);
      u_memory.mem[pa[39:5]] = {8{32'hA5A5_0000 | 32'(row)}};
    end
    old_frame = translate(page);
    u_walker.map(vpn, new_ppn);
    u_walker.invalidate(1'b0, vpn);
    answers_before = answers_of(page);
    reg_write(REG_TLB_INV_VPN_LO, vpn[31:0]);
    reg_write(REG_TLB_INV_VPN_HI, 32'(vpn[35:32]));
    reg_write(REG_TLB_INV, 32'h0);

    // the old walk answers only after the command has reached the TLB
    command_cycle = cycle;
    fell_cycle = -1;
    while (cycle < command_cycle + hold) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_INV_BUSY] && fell_cycle < 0)
        fell_cycle = cycle;
    end
    u_walker.held[vpn] = 1'b0;
    waited = 0;
    while (answers_of(page) == answers_before && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (answers_of(page) == answers_before)
      fail("stale walk: the old walk never answered");
    if (judge_busy && fell_cycle >= 0)
      fail($sformatf("stale walk: inv_busy fell %0d cycles after the command, the stale walk answered after %0d",
                     fell_cycle - command_cycle, cycle - command_cycle));
    wait_inv_done();
    reg_write(REG_CTRL, 32'h0);
    wait_done(queued, 10000);
    if (walks_of(page) != 2)
      fail($sformatf("stale walk: page walked %0d times, the stale answer must be dropped and walked again",
                     walks_of(page)));
    for (int row = 0; row < tile_m[queued]; row++) begin
      logic [47:0] va;
      logic [39:0] pa;
      va = out_row_va(queued, row);
      pa = {old_frame[39:12], va[11:0]};
      if (u_memory.mem[pa[39:5]] != {8{32'hA5A5_0000 | 32'(row)}})
        fail($sformatf("stale walk: old frame written at %h", pa));
      pa = {new_ppn, va[11:0]};
      if (u_memory.mem[pa[39:5]] != expected_out[pa[39:5]])
        fail($sformatf("stale walk: new frame at %h holds %h", pa, u_memory.mem[pa[39:5]]));
    end
    u_walker.read_at_request.delete(vpn);
    $display("%s: stale walk, %0d walks of the moved page, %0d rows in the new frame", test_name,
             walks_of(page), tile_writes[queued]);
  endtask

  // an invalidation of an unused page while reads and writes are outstanding completes only after
  // their responses, which arrive in order for each id
  task automatic registers_inv_drain();
    logic [35:0] vpn;
    int reads_before [2];
    int writes_before;
    int reads_open [2];
    int writes_open;
    int waited;
    u_memory.latency = 300;
    place_plain(8'h68, "m16k64");
    place_plain(8'h69, "m16k64");
    place_plain(8'h6A, "m16k64");
    vpn = region(8'h6B) >> 12;
    reg_write(REG_TLB_INV_VPN_LO, vpn[31:0]);
    reg_write(REG_TLB_INV_VPN_HI, 32'(vpn[35:32]));
    submit(8'h68);
    submit(8'h69);
    submit(8'h6A);
    waited = 0;
    while (!(u_memory.reads_outstanding >= 8 && u_memory.writes_outstanding >= 8) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!(u_memory.reads_outstanding >= 8 && u_memory.writes_outstanding >= 8))
      fail("inv drain: never reads and writes outstanding together");

    reads_before = u_memory.reads_taken;
    writes_before = u_memory.writes_accepted;
    for (int id = 0; id < 2; id++)
      reads_open[id] = reads_before[id] - u_memory.reads_answered[id];
    writes_open = writes_before - u_memory.writes_answered;
    reg_write(REG_TLB_INV, 32'h0);
    wait_inv_done();
    for (int id = 0; id < 2; id++)
      if (u_memory.reads_answered[id] < reads_before[id])
        fail($sformatf("inv drain: inv_busy fell with %0d reads of id %0d from before the command unanswered",
                       reads_before[id] - u_memory.reads_answered[id], id));
    if (u_memory.writes_answered < writes_before)
      fail($sformatf("inv drain: inv_busy fell with %0d writes from before the command unanswered",
                     writes_before - u_memory.writes_answered));
    $display("registers: inv drain, %0d activation reads, %0d weight reads and %0d writes open at the command",
             reads_open[0], reads_open[1], writes_open);
    wait_done(8'h68, 20000);
    wait_done(8'h69, 20000);
    wait_done(8'h6A, 20000);
    u_memory.latency = 30;
  endtask

  // pages of a tile, each once
  task automatic tile_pages(input int tag, output logic [47:0] pages [$]);
    logic [47:0] addresses [$];
    bit seen [logic [35:0]];
    for (int row = 0; row < tile_m[tag]; row++) begin
      for (int beat = 0; beat < act_beats(tile_k[tag]); beat++)
        addresses.push_back(act_beat_va(tag, row, beat));
      addresses.push_back(out_row_va(tag, row));
    end
    for (int beat = 0; beat < wgt_beats(tile_k[tag]); beat++)
      addresses.push_back(tile_wgt_va[tag] + 48'(32 * beat));
    pages.delete();
    foreach (addresses[i])
      if (!seen.exists(addresses[i][47:12])) begin
        seen[addresses[i][47:12]] = 1'b1;
        pages.push_back({addresses[i][47:12], 12'h0});
      end
  endtask

  // a tile of 33 pages with every walk held at the walker, so that the trackers fill up, then an
  // invalidation of all entries: each walk then in flight must be dropped and walked again. A second
  // invalidation after the tile, and the tile again, must walk every page once more.
  task automatic registers_inv_walks();
    logic [47:0] pages [$];
    int walks_before [$];
    int outstanding;
    int steady;
    int waited;
    int in_flight;

    place_strided(8'h6C, "m16k64", 24'd4096);
    tile_pages(8'h6C, pages);
    foreach (pages[i])
      u_walker.held[pages[i][47:12]] = 1'b1;
    submit(8'h6C);

    // wait until no tracker is left for another walk
    outstanding = 0;
    steady = 0;
    waited = 0;
    while (steady < 100 && waited < 4000) begin
      @(posedge clk);
      waited++;
      if (u_walker.current_outstanding() == outstanding)
        steady++;
      else begin
        outstanding = u_walker.current_outstanding();
        steady = 0;
      end
    end
    if (outstanding < 14)
      fail($sformatf("inv walks: only %0d walks in flight with every answer held", outstanding));

    in_flight = 0;
    foreach (pages[i]) begin
      walks_before.push_back(walks_of(pages[i]));
      in_flight += walks_of(pages[i]);
    end
    u_walker.invalidate(1'b1, '0);
    reg_write(REG_TLB_INV, 32'h1);
    wait_cycles(100);
    foreach (pages[i])
      u_walker.held[pages[i][47:12]] = 1'b0;
    wait_inv_done();
    wait_done(8'h6C, 20000);
    foreach (pages[i])
      if (walks_before[i] > 0 && walks_of(pages[i]) <= walks_before[i])
        fail($sformatf("inv walks: page %h not walked again after its walk was in flight at the invalidation",
                       pages[i]));

    // the same pages again after a second invalidation
    foreach (pages[i])
      walks_before[i] = walks_of(pages[i]);
    u_walker.invalidate(1'b1, '0);
    reg_write(REG_TLB_INV, 32'h1);
    wait_inv_done();
    place_tile(8'h6D, "m16k64", "m16k64", tile_act_va[8'h6C], 24'd4096, tile_wgt_va[8'h6C], tile_out_va[8'h6C],
               24'd4096, 1'b0);
    submit(8'h6D);
    wait_done(8'h6D, 20000);
    foreach (pages[i])
      if (walks_of(pages[i]) <= walks_before[i])
        fail($sformatf("inv walks: page %h used after an invalidation of all entries without a walk", pages[i]));
    $display("registers: inv walks, %0d of %0d pages in flight at the invalidation", in_flight, pages.size());
  endtask

  // five pages of one set, each holding a whole tile. Four fills leave all four in the ways and the fifth
  // evicts only the oldest, so no page that the set still holds is walked twice.
  task automatic registers_tlb_ways();
    logic [35:0] base;
    logic [47:0] page;
    int rounds [13] = '{0, 1, 2, 3, 0, 1, 2, 3, 4, 1, 2, 3, 4};
    base = region(8'h6E) >> 12;
    foreach (rounds[i]) begin
      page = {base ^ 36'(129 * rounds[i]), 12'h0};
      place_tile(8'h6E, "m1k8", "m1k8", page, 24'd256, page + 48'h400, page + 48'h800, 24'd32, 1'b0);
      submit(8'h6E);
      wait_done(8'h6E, 5000);
      if (walks_of(page) != 1)
        fail($sformatf("tlb ways: page %h of set %h walked %0d times in round %0d", page,
                       page[18:12] ^ page[25:19], walks_of(page), i));
    end
  endtask

  // registers and TLB invalidation
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] unused;
    logic [35:0] vpn;
    logic [39:0] old_pa;
    int accepted_before;
    bit error;
    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h05C, 12'h070, 12'h100, 12'hFFC};
    watchdog_cycles = 60000;
    u_memory.latency = 30;

    expect_reg(REG_ID, '1, ID_VALUE, "ID");
    expect_reg(REG_IRQ_EN, '1, 32'h3F, "IRQ_EN reset value");
    reg_write(REG_IRQ_EN, 32'h15);
    expect_reg(REG_IRQ_EN, 32'h3F, 32'h15, "IRQ_EN written");
    reg_write(REG_IRQ_EN, 32'h3F);
    reg_write(REG_TLB_INV_VPN_LO, 32'h89AB_CDEF);
    reg_write(REG_TLB_INV_VPN_HI, 32'h5);
    expect_reg(REG_TLB_INV_VPN_LO, '1, 32'h89AB_CDEF, "TLB_INV_VPN_LO");
    expect_reg(REG_TLB_INV_VPN_HI, 32'hF, 32'h5, "TLB_INV_VPN_HI");

    // unmapped offsets
    foreach (unmapped[i]) begin
      logic [11:0] addr;
      addr = unmapped[i];
      u_ahb.access(1'b0, addr, '0, unused, error);
      if (!error)
        fail($sformatf("read of unmapped offset %h not answered with ERROR", addr));
      u_ahb.access(1'b1, addr, 32'hFFFF_FFFF, unused, error);
      if (!error)
        fail($sformatf("write of unmapped offset %h not answered with ERROR", addr));
    end
    expect_reg(REG_ID, '1, ID_VALUE, "ID after ERROR responses");

    // sticky bits and irq
    clear_sticky();
    expect_reg(REG_STATUS, 32'hF0F, 32'h0, "STATUS idle");
    wait_cycles(50);
    if (irq)
      fail("irq high with no cause");

    // first in the run, so that every walk tracker takes its first pages here
    registers_inv_walks();

    // stop holds admission
    reg_write(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL stop");
    place_plain(8'h61, "m4k12");
    accepted_before = u_desc.accepted;
    submit(8'h61);
    wait_cycles(400);
    if (u_desc.accepted != accepted_before + 1 && u_desc.accepted != accepted_before)
      fail("descriptor count moved oddly while stopped");
    if (tile_ar[8'h61] != 0 || tile_aw[8'h61] != 0)
      fail("tile ran while stop was set");
    expect_reg(REG_STATUS, 32'h3, 32'h2, "STATUS stopped");
    reg_write(REG_CTRL, 32'h0);
    wait_done(8'h61, 10000);
    expect_reg(REG_CTRL, 32'h1, 32'h0, "CTRL run");

    // a read answered with SLVERR still delivers its data
    place_plain(8'h65, "m5k20");
    u_memory.error_reads = 1;
    submit(8'h65);
    wait_done(8'h65, 10000);
    expect_reg(REG_STATUS, 32'h1 << STATUS_BUS_ERR, 32'h1 << STATUS_BUS_ERR, "STATUS bus_err");
    if (!irq)
      fail("irq low with bus_err set");
    reg_write(REG_STATUS, 32'h1 << STATUS_BUS_ERR);
    expect_reg(REG_STATUS, 32'h1 << STATUS_BUS_ERR, 32'h0, "STATUS bus_err cleared");

    // tiles done count crosses to the register
    begin
      int polls;
      polls = 0;
      do begin
        reg_read(REG_TILES_DONE, data);
        polls++;
      end while (data[15:0] != 16'(tiles_completed) && polls < 50);
      if (data[15:0] != 16'(tiles_completed))
        fail($sformatf("TILES_DONE %0d, %0d tiles completed", data[15:0], tiles_completed));
    end

    // remapped page after one-page invalidation
    place_plain(8'h62, "m8k24");
    submit(8'h62);
    wait_done(8'h62, 10000);
    vpn = tile_out_va[8'h62][47:12];
    old_pa = translate(tile_out_va[8'h62]);
    for (int row = 0; row < tile_m[8'h62]; row++) begin
      logic [39:0] pa;
      pa = translate(out_row_va(8'h62, row));
      out_owner.delete(pa[39:5]);
      u_memory.mem[pa[39:5]] = {8{32'h5A5A_0000 | 32'(row)}};
    end
    u_walker.map(vpn, fresh_ppn());
    reg_write(REG_TLB_INV_VPN_LO, vpn[31:0]);
    reg_write(REG_TLB_INV_VPN_HI, 32'(vpn[35:32]));
    u_walker.invalidate(1'b0, vpn);
    reg_write(REG_TLB_INV, 32'h0);
    wait_inv_done();
    place_tile(8'h63, "m4k12", "m4k12", region(8'h63), 24'd256, region(8'h63) + 48'h80_0000,
               tile_out_va[8'h62], 24'd32, 1'b0);
    submit(8'h63);
    wait_done(8'h63, 10000);
    for (int row = 0; row < tile_m[8'h62]; row++)
      if (u_memory.mem[old_pa[39:5] + 35'(row)] != {8{32'h5A5A_0000 | 32'(row)}})
        fail($sformatf("freed page %h written after its invalidation", old_pa));

    // remapped again after invalidating every entry
    for (int row = 0; row < tile_m[8'h63]; row++) begin
      logic [39:0] pa;
      pa = translate(out_row_va(8'h63, row));
      out_owner.delete(pa[39:5]);
    end
    u_walker.map(vpn, fresh_ppn());
    u_walker.invalidate(1'b1, '0);
    reg_write(REG_TLB_INV, 32'h1);
    wait_inv_done();
    place_tile(8'h64, "m3k40", "m3k40", region(8'h64), 24'd256, region(8'h64) + 48'h80_0000,
               tile_out_va[8'h62], 24'd32, 1'b0);
    submit(8'h64);
    wait_done(8'h64, 10000);

    // the stale walk is held well past the drain, so inv_busy must wait for its answer
    remap_during_walk(8'h66, 400, 1'b1);
    registers_inv_drain();
    registers_tlb_ways();
    wait_not_busy(8);
    expect_reg(REG_STATUS, 32'hF0F, 32'h0, "STATUS at the end");
  endtask

  // engine reset alone, in mid-traffic, and stale commands after it
  task automatic test_reset_engine();
    logic [7:0] epoch;
    logic [7:0] epoch_after;
    logic [7:0] old_seq;
    logic [31:0] status;
    logic [31:0] data;
    logic [47:0] fault_a;
    logic [47:0] fault_b;
    int slot_a;
    int slot_b;
    bit accepted;
    watchdog_cycles = 80000;
    u_memory.latency = 40;
    u_walker.latency_min = 100;
    u_walker.latency_max = 300;
    u_walker.duplicate_pct = 30;
    u_walker.junk_pct = 2;
    load_verdicts("epoch");
    clear_sticky();
    read_epoch(epoch);

    place_plain(8'h71, "m32k64");
    place_strided(8'h72, "m16k64", 24'd4096);
    place_plain(8'h73, "m8k24");
    place_plain(8'h74, "m4k12");
    place_plain(8'h77, "m7k8");
    place_plain(8'h78, "m1k8");
    place_plain(8'h79, "m3k40");
    for (int tag = 8'h71; tag <= 8'h74; tag++)
      submit(tag);
    for (int tag = 8'h77; tag <= 8'h79; tag++)
      submit(tag);
    wait_first_read(8'h71, 5000);
    wait_cycles(60);
    if (u_desc.waiting() == 0)
      $display("reset_engine: no descriptor waiting when the reset asserts");

    // registers while the engine is in reset
    fork
      engine_reset(400);
      begin
        wait_cycles(80);
        expect_reg(REG_STATUS, 32'h1 << STATUS_IN_RESET, 32'h1 << STATUS_IN_RESET, "STATUS in reset");
        expect_reg(slot_status_addr(0), '1, '0, "SLOT_STATUS(0) in reset");
        expect_reg(slot_status_addr(1), '1, '0, "SLOT_STATUS(1) in reset");
        reg_write(REG_SLOT_CMD, {8'h0, epoch + 8'd1, 8'd1, 5'h0, 2'(ACTION_ABORT), 1'b0});
        wait_cycles(40);
        expect_reg(REG_STATUS, 32'h1 << STATUS_CMD_ERR, 32'h1 << STATUS_CMD_ERR, "SLOT_CMD in reset");
      end
    join
    resubmit_dropped();
    read_epoch(epoch_after);
    if (epoch_after != epoch + 8'd1)
      fail($sformatf("EPOCH %0d after one engine reset from %0d", epoch_after, epoch));
    expect_reg(REG_STATUS, (32'h1 << STATUS_RST_SEEN) | (32'h1 << STATUS_IN_RESET),
               32'h1 << STATUS_RST_SEEN, "STATUS after engine reset");
    if (!irq)
      fail("irq low with rst_seen set");
    for (int tag = 8'h71; tag <= 8'h79; tag++)
      if (tag <= 8'h74 || tag >= 8'h77)
        wait_done(tag, 30000);
    clear_sticky();
    epoch = epoch_after;

    // stale epoch after rst_n
    u_walker.latency_min = 10;
    u_walker.latency_max = 40;
    place_strided(8'h75, "m16k64", 24'd4096);
    fault_a = act_beat_va(8'h75, 1, 0);
    set_page_fault(fault_a, 1'b1);
    submit(8'h75);
    wait_slot(8'h75, 400, slot_a, status);
    check_slot(8'h75, slot_a, status, 1'b0, 0, fault_a, epoch);
    old_seq = status[15:8];
    engine_reset(50);
    read_epoch(epoch_after);
    set_page_fault(fault_a, 1'b0);
    place_strided(8'h76, "m16k64", 24'd4096);
    fault_b = act_beat_va(8'h76, 2, 0);
    set_page_fault(fault_b, 1'b1);
    submit(8'h76);
    wait_slot(8'h76, 400, slot_b, status);
    check_slot(8'h76, slot_b, status, 1'b0, 0, fault_b, epoch_after);
    if (slot_b != slot_a || status[15:8] != old_seq)
      fail($sformatf("stale epoch: tile 76 filled slot %0d seq %0d, tile 75 had slot %0d seq %0d", slot_b,
                     status[15:8], slot_a, old_seq));
    slot_command(slot_a, ACTION_ABORT, old_seq, epoch, accepted);
    expect_verdict(accepted, "abort from before the engine reset");
    reg_read(slot_status_addr(slot_b), data);
    expect_verdict(data[0] && data[31:24] == 8'h76, "slot still full after the stale command");
    set_page_fault(fault_b, 1'b0);
    reissue_tile(slot_b, status[15:8], epoch_after, "reissue in the new epoch");
    wait_done(8'h76, 20000);
    if (tile_state[8'h75] != TILE_DROPPED)
      fail("tile 75 left its dropped state");
    tile_state[8'h75] = TILE_FREE;

    // reset with the load lookups of a strided tile queued behind slow walks
    u_walker.latency_min = 200;
    u_walker.latency_max = 300;
    place_strided(8'h7a, "m16k64", 24'd4096);
    submit(8'h7a);
    wait_cycles(120);
    engine_reset(50);
    resubmit_dropped();
    u_walker.latency_min = 10;
    u_walker.latency_max = 40;
    wait_done(8'h7a, 20000);
  endtask

  // hresetn and trst_n alone, each in mid-traffic
  task automatic test_reset_host();
    int slot;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] idcode;
    logic [7:0] epoch;
    logic [47:0] fault_va;
    bit error;
    bit accepted;
    watchdog_cycles = 60000;
    u_memory.latency = 40;
    clear_sticky();
    read_epoch(epoch);

    place_strided(8'h82, "m16k64", 24'd4096);
    place_plain(8'h81, "m16k256");
    fault_va = act_beat_va(8'h82, 4, 0);
    set_page_fault(fault_va, 1'b1);
    submit(8'h82);
    wait_slot(8'h82, 400, slot, status);
    submit(8'h81);
    wait_first_read(8'h81, 5000);

    // a write offered in the cycle hresetn asserts is not taken
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    u_ahb.hsel = 1'b1;
    u_ahb.htrans = 2'b10;
    u_ahb.haddr = REG_IRQ_EN;
    u_ahb.hwrite = 1'b1;
    @(posedge hclk);
    #0.1;
    u_ahb.hsel = 1'b0;
    u_ahb.htrans = 2'b00;
    u_ahb.hwrite = 1'b0;
    u_ahb.hwdata = 32'h1;
    repeat (20)
      @(posedge hclk);
    if (tile_state[8'h81] == TILE_DONE)
      $display("reset_host: tile 81 finished before hresetn ended");

    // a write in the first cycle after hresetn
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    u_ahb.write_now(REG_IRQ_EN, 32'h2F, error);
    if (error)
      fail("write in the first cycle after hresetn answered with ERROR");
    expect_reg(REG_IRQ_EN, '1, 32'h2F, "IRQ_EN written in the first cycle after hresetn");
    expect_reg(REG_EPOCH, 32'hFF, 32'h0, "EPOCH after hresetn");
    reg_read(slot_status_addr(slot), data);
    if (!data[0] || data[31:24] != 8'h82)
      fail($sformatf("slot %0d reads %h after hresetn, tile 82 was saved there", slot, data));
    wait_cycles(40);
    if (!irq)
      fail("irq low after hresetn with a slot full");
    reg_write(REG_IRQ_EN, 32'h3F);
    wait_done(8'h81, 20000);
    set_page_fault(fault_va, 1'b0);
    slot_command(slot, ACTION_REISSUE, data[15:8], 8'h0, accepted);
    if (!accepted)
      fail("reissue after hresetn rejected");
    wait_done(8'h82, 20000);

    // trst_n alone with the engine busy, then IDCODE in the first TCK cycle
    place_plain(8'h83, "m16k256");
    submit(8'h83);
    wait_first_read(8'h83, 5000);
    @(negedge tck);
    trst_n = 1'b0;
    u_tap.tms = 1'b0;
    #55;
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    @(posedge tck);
    read_idcode(idcode);
    if (idcode != IDCODE_VALUE)
      fail($sformatf("IDCODE %h right after trst_n", idcode));
    wait_done(8'h83, 20000);
  endtask

  // TAP and MBIST
  task automatic test_tap();
    logic [31:0] idcode;
    logic [23:0] mbist;
    bit [3:0] captured;
    bit [63:0] received;
    bit [63:0] pattern;
    int polls;
    int accepted_before;
    int accepted_at_read;
    bit [3:0] bypass_codes [3] = '{4'b1111, 4'b0000, 4'b0010};
    watchdog_cycles = 400000;
    u_memory.latency = 30;

    u_tap.reset_by_tms();
    read_idcode(idcode);
    if (idcode != IDCODE_VALUE)
      fail($sformatf("IDCODE %h", idcode));

    pattern = 64'h0000_0000_0000_B3C5;
    foreach (bypass_codes[i]) begin
      bit [3:0] instruction;
      instruction = bypass_codes[i];
      u_tap.shift_ir(instruction, captured);
      if (captured[1:0] != 2'b01)
        fail($sformatf("IR capture %b", captured));
      u_tap.shift_dr(16, pattern, received);
      if (received[15:0] != {pattern[14:0], 1'b0})
        fail($sformatf("instruction %b: bypass gave %h for %h", instruction, received[15:0], pattern[15:0]));
    end
    // five tms ones return the last bypass instruction to IDCODE
    u_tap.reset_by_tms();
    read_idcode(idcode);
    if (idcode != IDCODE_VALUE)
      fail($sformatf("IDCODE %h after a reset by tms", idcode));
    u_tap.shift_ir(4'b0001, captured);
    read_idcode(idcode);
    if (idcode != IDCODE_VALUE)
      fail($sformatf("IDCODE %h after selecting it", idcode));
    for (int i = 0; i < 4; i++) begin
      @(posedge tck);
      if (tdo !== 1'b0)
        fail("tdo not low outside the shift states");
    end

    // trst_n with TCK stopped
    u_tap.shift_ir(4'b1111, captured);
    u_tap.running = 1'b0;
    #100;
    trst_n = 1'b0;
    #40;
    trst_n = 1'b1;
    #40;
    u_tap.tms = 1'b0;
    u_tap.running = 1'b1;
    u_tap.idle(1);
    read_idcode(idcode);
    if (idcode != IDCODE_VALUE)
      fail($sformatf("IDCODE %h after trst_n with TCK stopped", idcode));

    // MBIST through the TAP, with a tile waiting
    mbist_start();
    place_plain(8'h91, "m4k12");
    accepted_before = u_desc.accepted;
    submit(8'h91);
    polls = 0;
    // the count is taken before the status read, whose capture comes later, so a run still
    // reported as not done was running when the count was taken
    do begin
      accepted_at_read = u_desc.accepted;
      mbist_status(mbist);
      polls++;
      if (!mbist[0] && accepted_at_read != accepted_before)
        fail("descriptor accepted while MBIST runs");
    end while (!mbist[0] && polls < 400);
    if (!mbist[0])
      fail("MBIST never finished");
    else if (!mbist[1] || mbist[23:2] != 0) begin
      string groups [5] = '{"u_tlb.g_way", "u_abuf.g_mem", "u_wbuf.g_mem", "u_acc.g_mem", "u_fault.g_mem"};
      int sizes [5] = '{4, 4, 2, 8, 4};
      string names;
      int index;

      // fail bits in status order, named by macro instance
      index = 2;
      foreach (groups[g])
        for (int i = 0; i < sizes[g]; i++) begin
          if (mbist[index])
            names = {names, $sformatf(" %s[%0d].u_ram.u_macro", groups[g], i)};
          index++;
        end
      fail($sformatf("MBIST fails:%s%s (status %h)", names,
                     !mbist[1] && $countones(mbist[23:2]) == 1 ? " only" : "", mbist));
    end
    $display("tap: MBIST done after %0d status reads", polls);
    wait_done(8'h91, 20000);

    // trst_n stops a run
    mbist_start();
    u_tap.idle(20);
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    u_tap.idle(2);
    place_plain(8'h92, "m5k20");
    submit(8'h92);
    wait_done(8'h92, 20000);
  endtask

  // nothing offered
  task automatic test_idle();
    realtime start;
    int active;
    watchdog_cycles = 10000;
    start = $realtime;
    active = 0;
    repeat (3000) begin
      @(posedge clk);
      if (ptw_req_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)
        active++;
    end
    if (active != 0)
      fail($sformatf("ports active on %0d idle cycles", active));
    $display("FIGURE idle_start_ns %.1f", start);
    $display("FIGURE idle_end_ns %.1f", $realtime);
  endtask

  // frozen on a weight fault while the save and the next tile's loads run
  task automatic test_frozen();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_va;
    logic [47:0] wgt_va;
    realtime start;
    watchdog_cycles = 60000;
    u_memory.latency = 150;
    u_walker.latency_min = 100;
    u_walker.latency_max = 150;
    clear_sticky();
    read_epoch(epoch);

    wgt_va = region(8'hA1) + 48'h80_1000 - 48'd1024;
    place_tile(8'hA1, "workload", "workload_t0", region(0), 24'd256, wgt_va, region(8'hA1) + 48'hC0_0000,
               24'd32, 1'b0);
    place_tile(8'hA2, "workload", "workload_t1", region(0), 24'd256, region(8'hA2) + 48'h80_0000,
               region(8'hA2) + 48'hC0_0000, 24'd32, 1'b0);
    fault_va = wgt_va + 48'd1024;
    set_page_fault(fault_va, 1'b1);
    submit(8'hA1);
    submit(8'hA2);
    wait (u_walker.faults_sent > 0);
    start = $realtime;
    wait_slot(8'hA1, 2000, slot, status);
    check_slot(8'hA1, slot, status, 1'b0, 128 / N, fault_va, epoch);
    wait_cycles(1500);
    $display("FIGURE frozen_start_ns %.1f", start);
    $display("FIGURE frozen_end_ns %.1f", $realtime);
    wait_done(8'hA2, 30000);
    set_page_fault(fault_va, 1'b0);
    begin
      bit accepted;
      slot_command(slot, ACTION_REISSUE, status[15:8], epoch, accepted);
      if (!accepted)
        fail("reissue of the frozen tile rejected");
    end
    wait_done(8'hA1, 30000);
  endtask

  // review cases
  function automatic int walks_of(input logic [47:0] va);
    return u_walker.walks_of.exists(va[47:12]) ? u_walker.walks_of[va[47:12]] : 0;
  endfunction

  task automatic wait_walk(input logic [47:0] va, input int count, input int limit);
    int waited;
    waited = 0;
    while (walks_of(va) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("walk %0d of vpn %h never requested", count, va[47:12]));
  endtask

  function automatic int answers_of(input logic [47:0] va);
    return u_walker.answers_of.exists(va[47:12]) ? u_walker.answers_of[va[47:12]] : 0;
  endfunction

  function automatic logic [31:0] command_word(input int slot, input int action, input logic [7:0] seq,
                                               input logic [7:0] epoch);
    return {8'h0, epoch, seq, 5'h0, 2'(action), 1'(slot)};
  endfunction

  task automatic expect_cmd_err(input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CMD_ERR])
      fail($sformatf("%s: cmd_err not set", what));
    reg_write(REG_STATUS, 32'h1 << STATUS_CMD_ERR);
  endtask

  task automatic expect_slot_free(input int slot, input string what);
    logic [31:0] data;
    reg_read(slot_status_addr(slot), data);
    if (data[0])
      fail($sformatf("%s: slot %0d still full with tag %0d", what, slot, data[31:24]));
  endtask

  // abort written from the fault on, so that the first one the registers pass meets the fill
  task automatic review_abort_at_fill();
    logic [7:0] epoch;
    logic [7:0] seq;
    logic [47:0] wgt_va;
    logic [47:0] fault_va;
    int faults_before;
    int writes;
    int first_full;
    bit seen_full;
    read_epoch(epoch);
    seq = 8'(slot_fills[0] + 1);
    wgt_va = region(8'hC1) + 48'h80_1000 - 48'd800;
    place_tile(8'hC1, "m16k256", "m16k256", region(8'hC1), 24'd256, wgt_va, region(8'hC1) + 48'hC0_0000,
               24'd32, 1'b0);
    fault_va = wgt_va + 48'd800;
    set_page_fault(fault_va, 1'b1);
    reg_write(REG_IRQ_EN, 32'h3);
    faults_before = u_walker.faults_sent;
    submit(8'hC1);
    wait (u_walker.faults_sent > faults_before);

    // irq follows slot 0 alone here, so it rises with the fill and falls with the abort
    writes = 0;
    first_full = -1;
    seen_full = 1'b0;
    while (writes < 400 && !(seen_full && !irq)) begin
      reg_write(REG_SLOT_CMD, command_word(0, ACTION_ABORT, seq, epoch));
      writes++;
      if (irq && !seen_full) begin
        seen_full = 1'b1;
        first_full = writes;
      end
    end
    slot_fills[0]++;
    if (!seen_full)
      fail("abort at fill: slot 0 never turned full");
    if (first_full < 2)
      fail("abort at fill: no abort was written before the slot turned full");
    expect_slot_free(0, "abort at fill");
    expect_cmd_err("abort at fill, aborts written before the slot was full");
    if (tile_aw[8'hC1] != 0)
      fail($sformatf("aborted tile c1 issued %0d writes", tile_aw[8'hC1]));
    tile_state[8'hC1] = TILE_ABORTED;
    set_page_fault(fault_va, 1'b0);
    reg_write(REG_IRQ_EN, 32'h3F);
    $display("review_cases: abort at fill, %0d aborts written, slot full seen after write %0d", writes,
             first_full);

    // the saved bank is free again, so nothing is left busy and both banks serve the next tiles
    wait_not_busy(20);
    place_plain(8'hC2, "m16k64");
    place_plain(8'hC3, "m16k64");
    submit(8'hC2);
    submit(8'hC3);
    wait_done(8'hC2, 10000);
    wait_done(8'hC3, 10000);
    wait_not_busy(20);
  endtask

  // a new tile with the same tag reserves a slot before the first store of the older one
  task automatic review_release_by_slot();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_va;
    bit accepted;
    read_epoch(epoch);
    place_plain(8'hC4, "m1k8");
    place_plain(8'hC5, "m16k36");
    place_strided(8'hC6, "m16k64", 24'd4096);
    tile_tag[8'hC6] = 8'hC5;
    fault_va = act_beat_va(8'hC6, 6, 0);
    set_page_fault(fault_va, 1'b1);
    u_walker.extra_delay[fault_va[47:12]] = 800;
    submit(8'hC4);
    submit(8'hC5);
    submit(8'hC6);
    wait_done(8'hC4, 5000);
    wait_done(8'hC5, 5000);
    if (tile_first_ar_cycle[8'hC6] < 0 || tile_first_ar_cycle[8'hC6] > tile_first_aw_cycle[8'hC5])
      fail($sformatf("release by slot: second tile with tag c5 first read at %0d, after the first store at %0d",
                     tile_first_ar_cycle[8'hC6], tile_first_aw_cycle[8'hC5]));
    $display("review_cases: release by slot, first writes %0d and %0d, second tag c5 tile first read %0d",
             tile_first_aw_cycle[8'hC4], tile_first_aw_cycle[8'hC5], tile_first_ar_cycle[8'hC6]);

    wait_slot(8'hC5, 2000, slot, status);
    if (slot >= 0) begin
      check_slot(8'hC5, slot, status, 1'b0, 0, fault_va, epoch);
      if (tile_aw[8'hC6] != 0)
        fail("release by slot: faulted tile stored before its reissue");
      set_page_fault(fault_va, 1'b0);
      u_walker.extra_delay.delete();
      slot_command(slot, ACTION_REISSUE, status[15:8], epoch, accepted);
      if (!accepted)
        fail("release by slot: reissue rejected");
      wait_done(8'hC6, 10000);
    end
    wait_not_busy(20);
  endtask

  // both slots full of load faults while a third tile waits for a reservation
  task automatic review_loads_after_reservation();
    int slot_a;
    int slot_b;
    logic [31:0] status_a;
    logic [31:0] status_b;
    logic [7:0] epoch;
    logic [47:0] fault_a;
    logic [47:0] fault_b;
    longint reissue_cycle;
    bit accepted;
    read_epoch(epoch);
    place_strided(8'hC8, "m16k64", 24'd4096);
    place_strided(8'hC9, "m16k64", 24'd4096);
    place_plain(8'hCA, "m16k256");
    fault_a = act_beat_va(8'hC8, 3, 0);
    fault_b = act_beat_va(8'hC9, 4, 0);
    set_page_fault(fault_a, 1'b1);
    set_page_fault(fault_b, 1'b1);
    submit(8'hC8);
    submit(8'hC9);
    submit(8'hCA);
    wait_slot(8'hC8, 1000, slot_a, status_a);
    wait_slot(8'hC9, 1000, slot_b, status_b);
    check_slot(8'hC8, slot_a, status_a, 1'b0, 0, fault_a, epoch);
    check_slot(8'hC9, slot_b, status_b, 1'b0, 0, fault_b, epoch);
    wait_cycles(1500);
    if (!tile_accepted[8'hCA])
      fail("loads after reservation: third descriptor not taken");
    if (tile_ar[8'hCA] != 0)
      fail($sformatf("tile ca read %0d beats with both save slots full", tile_ar[8'hCA]));

    // both reissued at once, each needs a bank and an activation group ahead of the waiting tile
    set_page_fault(fault_a, 1'b0);
    set_page_fault(fault_b, 1'b0);
    reissue_cycle = cycle;
    slot_command(slot_a, ACTION_REISSUE, status_a[15:8], epoch, accepted);
    if (!accepted)
      fail("loads after reservation: reissue of slot a rejected");
    slot_command(slot_b, ACTION_REISSUE, status_b[15:8], epoch, accepted);
    if (!accepted)
      fail("loads after reservation: reissue of slot b rejected");
    wait_done(8'hC8, 20000);
    wait_done(8'hC9, 20000);
    wait_done(8'hCA, 20000);
    if (tile_first_ar_cycle[8'hCA] < tile_first_aw_cycle[8'hC8]
        && tile_first_ar_cycle[8'hCA] < tile_first_aw_cycle[8'hC9])
      fail($sformatf("tile ca read at %0d before either reissued tile stored (%0d, %0d)",
                     tile_first_ar_cycle[8'hCA], tile_first_aw_cycle[8'hC8], tile_first_aw_cycle[8'hC9]));
    $display("review_cases: loads after reservation, reissue %0d, first writes %0d and %0d, third tile read %0d",
             reissue_cycle, tile_first_aw_cycle[8'hC8], tile_first_aw_cycle[8'hC9], tile_first_ar_cycle[8'hCA]);
  endtask

  // the last activation row and every output row on one unmapped page, walked slowly
  task automatic review_shared_fault_page();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] page;
    bit accepted;
    read_epoch(epoch);
    page = region(8'hCC) + 48'h10_0000;
    place_tile(8'hCC, "m7k8", "m7k8", page - 48'(6 * 256), 24'd256, region(8'hCC) + 48'h80_0000,
               page + 48'h800, 24'd32, 1'b0);
    set_page_fault(page, 1'b1);
    u_walker.extra_delay[page[47:12]] = 300;
    submit(8'hCC);
    wait_slot(8'hCC, 2000, slot, status);
    if (slot >= 0) begin
      check_slot(8'hCC, slot, status, status[1], 0, page, epoch);
      $display("review_cases: shared fault page, slot %0d kind %0d resume %0d", slot, status[1], status[7:2]);
    end
    if (tile_aw[8'hCC] != 0)
      fail($sformatf("shared fault page: tile cc issued %0d writes before its page translated", tile_aw[8'hCC]));
    set_page_fault(page, 1'b0);
    u_walker.extra_delay.delete();
    if (slot >= 0) begin
      slot_command(slot, ACTION_REISSUE, status[15:8], epoch, accepted);
      if (!accepted)
        fail("shared fault page: reissue rejected");
    end
    wait_done(8'hCC, 10000);
  endtask

  // a second command with the same seq, written at growing distances behind a reissue
  task automatic review_same_seq_commands();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_va;
    int second;
    int round;
    read_epoch(epoch);
    round = 0;
    for (int distance = 0; distance < 12; distance++)
    for (int kind = 0; kind < 2; kind++) begin
      second = kind == 0 ? ACTION_ABORT : ACTION_REISSUE;
      place_tile(8'hD0, "m4k12", "m4k12", region(8'hD0) + 48'(round) * 48'h1_0000, 24'd4096,
                 region(8'hD0) + 48'hE0_0000, region(8'hD0) + 48'h40_0000 + 48'(round) * 48'h1_0000, 24'd4096,
                 1'b0);
      round++;
      fault_va = act_beat_va(8'hD0, 2, 0);
      set_page_fault(fault_va, 1'b1);
      submit(8'hD0);
      wait_slot(8'hD0, 1000, slot, status);
      if (slot < 0)
        break;
      check_slot(8'hD0, slot, status, 1'b0, 0, fault_va, epoch);
      set_page_fault(fault_va, 1'b0);
      clear_sticky();
      repeat (round % 5)
        @(posedge hclk);
      reg_write(REG_SLOT_CMD, command_word(slot, ACTION_REISSUE, status[15:8], epoch));
      repeat (distance)
        @(posedge hclk);
      reg_write(REG_SLOT_CMD, command_word(slot, second, status[15:8], epoch));
      wait_done(8'hD0, 5000);
      expect_slot_free(slot, $sformatf("same seq at distance %0d", distance));
      expect_cmd_err($sformatf("second command %0d at distance %0d", second, distance));
    end
    $display("review_cases: same seq, abort or reissue 0 to 11 hclk cycles behind the reissue");
  endtask

  // the walk of a shared page answered at each cycle around the second tile's lookups
  task automatic review_fill_racing_lookup();
    logic [47:0] base;
    logic [47:0] act_page;
    logic [47:0] wgt_page;
    longint accepted_cycle;
    for (int offset = 0; offset < 24; offset++) begin
      base = 48'h30_0000_0000 + 48'(offset) * 48'h10_0000;
      act_page = base;
      wgt_page = base + 48'h4000;
      place_tile(8'hE0, "m4k12", "m4k12", act_page, 24'd256, wgt_page, base + 48'h2000, 24'd32, 1'b0);
      place_tile(8'hE1, "m4k12", "m4k12", act_page, 24'd256, wgt_page, base + 48'h3000, 24'd32, 1'b0);
      u_walker.held[act_page[47:12]] = 1'b1;
      submit(8'hE0);
      wait_walk(act_page, 1, 500);
      wait_cycles(u_walker.latency_max + 2);
      submit(8'hE1);
      while (!tile_accepted[8'hE1])
        @(posedge clk);
      accepted_cycle = cycle;
      while (cycle < accepted_cycle + offset)
        @(posedge clk);
      u_walker.held[act_page[47:12]] = 1'b0;
      wait_done(8'hE0, 5000);
      wait_done(8'hE1, 5000);
      if (walks_of(act_page) != 1 || walks_of(wgt_page) != 1)
        fail($sformatf("fill racing a lookup at offset %0d: %0d walks of the shared activation page, %0d of weights",
                       offset, walks_of(act_page), walks_of(wgt_page)));
    end
    $display("review_cases: fill racing a lookup, answers 0 to 23 cycles after the second descriptor");
  endtask

  // a reissue still in the crossing when rst_n asserts, then the same slot and seq in the next epoch
  task automatic review_command_across_reset();
    int slot_a;
    int slot_b;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [7:0] epoch_after;
    logic [47:0] fault_a;
    logic [47:0] fault_b;
    int reads_at_fill;
    bit accepted;
    engine_reset(20);
    clear_sticky();
    read_epoch(epoch);
    place_strided(8'hD4, "m4k12", 24'd4096);
    fault_a = act_beat_va(8'hD4, 1, 0);
    set_page_fault(fault_a, 1'b1);
    submit(8'hD4);
    wait_slot(8'hD4, 1000, slot_a, status);
    check_slot(8'hD4, slot_a, status, 1'b0, 0, fault_a, epoch);
    set_page_fault(fault_a, 1'b0);

    reg_write(REG_SLOT_CMD, command_word(slot_a, ACTION_REISSUE, status[15:8], epoch));
    engine_reset(40);
    if (tile_state[8'hD4] == TILE_DROPPED)
      tile_state[8'hD4] = TILE_FREE;
    read_epoch(epoch_after);
    if (epoch_after != epoch + 8'd1)
      fail($sformatf("command across reset: EPOCH %0d after one engine reset from %0d", epoch_after, epoch));
    expect_reg(REG_STATUS, 32'h1 << STATUS_CMD_ERR, 32'h1 << STATUS_CMD_ERR, "reissue in the crossing at rst_n");
    clear_sticky();

    place_strided(8'hD5, "m4k12", 24'd4096);
    fault_b = act_beat_va(8'hD5, 1, 0);
    set_page_fault(fault_b, 1'b1);
    submit(8'hD5);
    wait_slot(8'hD5, 1000, slot_b, status);
    check_slot(8'hD5, slot_b, status, 1'b0, 0, fault_b, epoch_after);
    if (slot_b != slot_a || status[15:8] != 8'd1)
      fail($sformatf("command across reset: new fill in slot %0d seq %0d, not slot %0d seq 1", slot_b,
                     status[15:8], slot_a));
    reads_at_fill = tile_ar[8'hD5];
    wait_cycles(400);
    reg_read(slot_status_addr(slot_b), status);
    if (!status[0] || status[31:24] != 8'hD5 || tile_ar[8'hD5] != reads_at_fill)
      fail($sformatf("command across reset: slot %0d reads %h and tile d5 read %0d beats after its fill", slot_b,
                     status, tile_ar[8'hD5] - reads_at_fill));
    slot_command(slot_b, ACTION_REISSUE, 8'd1, epoch, accepted);
    if (accepted)
      fail("command across reset: reissue with the old epoch accepted");
    set_page_fault(fault_b, 1'b0);
    slot_command(slot_b, ACTION_REISSUE, 8'd1, epoch_after, accepted);
    if (!accepted)
      fail("command across reset: reissue in the new epoch rejected");
    wait_done(8'hD5, 10000);
  endtask

  // walks outstanding at rst_n answered after it, with the id reused by a new walk
  task automatic review_walk_across_reset();
    logic [47:0] page;
    logic [47:0] other;
    logic [3:0] old_id;
    logic [39:0] old_pa;
    logic [35:0] vpn;
    u_walker.in_order = 1'b1;

    // the old answer completes a new walk of the same page
    page = region(8'hE8) + 48'h80_0000;
    place_tile(8'hE8, "m1k8", "m1k8", region(8'hE8), 24'd256, page, region(8'hE8) + 48'hC0_0000, 24'd32, 1'b0);
    u_walker.held[page[47:12]] = 1'b1;
    submit(8'hE8);
    wait_walk(page, 1, 500);
    old_id = u_walker.last_id_of[page[47:12]];
    wait_cycles(40);
    engine_reset(40);
    tile_state[8'hE8] = TILE_FREE;
    place_tile(8'hE9, "m1k8", "m1k8", region(8'hE9), 24'd256, page, region(8'hE9) + 48'hC0_0000, 24'd32, 1'b0);
    submit(8'hE9);
    wait_walk(page, 2, 500);
    if (u_walker.last_id_of[page[47:12]] != old_id)
      fail($sformatf("walk across reset: new walk of the page took id %0d, the old one had %0d",
                     u_walker.last_id_of[page[47:12]], old_id));
    wait_cycles(5);
    u_walker.held[page[47:12]] = 1'b0;
    wait_done(8'hE9, 5000);
    if (walks_of(page) != 2)
      fail($sformatf("walk across reset: %0d walks of the page", walks_of(page)));

    // the old answer meets a new walk of another page under the same id
    page = region(8'hEA) + 48'h80_0000;
    other = region(8'hEB) + 48'h80_0000;
    place_tile(8'hEA, "m1k8", "m1k8", region(8'hEA), 24'd256, page, region(8'hEA) + 48'hC0_0000, 24'd32, 1'b0);
    place_tile(8'hEB, "m1k8", "m1k8", region(8'hEB), 24'd256, other, region(8'hEB) + 48'hC0_0000, 24'd32, 1'b0);
    u_walker.held[page[47:12]] = 1'b1;
    u_walker.held[other[47:12]] = 1'b1;
    submit(8'hEA);
    wait_walk(page, 1, 500);
    old_id = u_walker.last_id_of[page[47:12]];
    wait_cycles(40);
    engine_reset(40);
    tile_state[8'hEA] = TILE_FREE;
    submit(8'hEB);
    wait_walk(other, 1, 500);
    if (u_walker.last_id_of[other[47:12]] != old_id)
      fail($sformatf("walk across reset: walk of the other page took id %0d, the old one had %0d",
                     u_walker.last_id_of[other[47:12]], old_id));
    u_walker.held[page[47:12]] = 1'b0;
    while (answers_of(page) == 0)
      @(posedge clk);
    wait_cycles(5);
    u_walker.held[other[47:12]] = 1'b0;
    wait_done(8'hEB, 5000);

    // the page is remapped only after the old walk answered, in the reset and after it
    for (int variant = 0; variant < 2; variant++) begin
      int first;
      int second;
      first = variant == 0 ? 8'hEC : 8'hEE;
      second = first + 1;
      page = region(first) + 48'h80_0000;
      place_tile(first, "m1k8", "m1k8", region(first), 24'd256, page, region(first) + 48'hC0_0000, 24'd32, 1'b0);
      u_walker.held[page[47:12]] = 1'b1;
      submit(first);
      wait_walk(page, 1, 500);
      wait_cycles(40);
      fork
        engine_reset(60);
        if (variant == 0) begin
          wait_cycles(10);
          u_walker.held[page[47:12]] = 1'b0;
        end
      join
      if (variant == 1)
        u_walker.held[page[47:12]] = 1'b0;
      while (answers_of(page) == 0)
        @(posedge clk);
      wait_cycles(10);
      tile_state[first] = TILE_FREE;

      vpn = page[47:12];
      old_pa = translate(page);
      u_walker.map(vpn, fresh_ppn());
      u_memory.mem[old_pa[39:5]] = {8{32'h5A5A_5A5A}};
      u_walker.invalidate(1'b0, vpn);
      reg_write(REG_TLB_INV_VPN_LO, vpn[31:0]);
      reg_write(REG_TLB_INV_VPN_HI, 32'(vpn[35:32]));
      reg_write(REG_TLB_INV, 32'h0);
      wait_inv_done();
      place_tile(second, "m1k8", "m1k8", region(second), 24'd256, page, region(second) + 48'hC0_0000, 24'd32,
                 1'b0);
      submit(second);
      wait_done(second, 5000);
    end
    u_walker.in_order = 1'b0;
    $display("review_cases: walk across reset, old answers taken for the same page, dropped for another page,",
             " in the reset and before a new walk");
  endtask

  task automatic test_review_cases();
    watchdog_cycles = 200000;
    u_memory.latency = 30;
    u_walker.latency_min = 10;
    u_walker.latency_max = 20;
    clear_sticky();
    review_abort_at_fill();
    review_release_by_slot();
    review_loads_after_reservation();
    review_shared_fault_page();
    review_same_seq_commands();
    review_fill_racing_lookup();
    review_command_across_reset();
    review_walk_across_reset();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "shapes": test_shapes();
      "faults": test_faults();
      "slots": test_slots();
      "late_fault": test_late_fault();
      "registers": test_registers();
      "reset_engine": test_reset_engine();
      "reset_host": test_reset_host();
      "tap": test_tap();
      "idle": test_idle();
      "frozen": test_frozen();
      "review_cases": test_review_cases();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask
