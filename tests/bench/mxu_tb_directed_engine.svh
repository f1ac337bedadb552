  // hold back the answer of one read by extra cycles, and with it the reads behind it on its id
  task automatic delay_read(input logic [39:0] addr, input int extra);
    do
      @(posedge clk);
    while (!(m_axi_arvalid && m_axi_arready && m_axi_araddr == addr));
    @(negedge clk);
    for (int id = 0; id < 2; id++)
      foreach (u_memory.read_queue[id][i])
        if (u_memory.read_queue[id][i].addr == addr)
          u_memory.read_queue[id][i].due += extra;
  endtask

  // one row's activation beat lands 150 cycles after the same beat of row 0, so the k-block of that
  // beat issues its rows far apart. Every variant must still store every row right.
  task automatic test_feed_late_beat();
    string cases [2] = '{"m2k96", "m3k96"};
    int tag;
    watchdog_cycles = 20000;
    u_memory.latency = 10;
    u_walker.latency_min = 10;
    u_walker.latency_max = 10;

    tag = 8'h60;
    foreach (cases[c])
      for (int beat = 1; beat >= 0; beat--) begin
        logic [39:0] late_addr;
        place_plain(tag, cases[c]);
        late_addr = translate(act_beat_va(tag, 1, beat));
        fork
          delay_read(late_addr, 150);
        join_none
        submit(tag);
        wait_done(tag, 3000);
        disable fork;
        tag++;
      end
    wait_not_busy(20);
  endtask

  // tile A stores from slot 0 while tile B, in slot 1 and bank 1, faults on an activation page with
  // its earlier reads held back, so the load unit stays on B's cut job. Tile C is admitted into
  // slot 0, takes bank 1 after B parks and faults in its own loads later. C must queue no row for
  // store before its loads, and both aborts must leave nothing behind for the tile after them.
  task automatic test_slot_reuse();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_b;
    logic [47:0] fault_c;
    bit accepted;
    watchdog_cycles = 20000;
    u_memory.latency = 20;
    u_walker.latency_min = 4;
    u_walker.latency_max = 4;
    clear_sticky();
    read_epoch(epoch);

    place_plain(8'h70, "m16k36");
    place_strided(8'h71, "m32k64", 24'd4096);
    place_strided(8'h72, "m5k20", 24'd4096);
    fault_b = act_beat_va(8'h71, 3, 0);
    fault_c = act_beat_va(8'h72, 2, 0);
    set_page_fault(fault_b, 1'b1);
    set_page_fault(fault_c, 1'b1);
    fork
      delay_read(translate(act_beat_va(8'h71, 0, 0)), 400);
    join_none
    submit(8'h70);
    submit(8'h71);
    submit(8'h72);

    wait_done(8'h70, 3000);
    for (int tag = 8'h71; tag <= 8'h72; tag++) begin
      wait_slot(tag, 400, slot, status);
      if (slot < 0)
        break;
      check_slot(tag, slot, status, 1'b0, 0, tag == 8'h71 ? fault_b : fault_c, epoch);
      slot_command(slot, ACTION_ABORT, status[15:8], epoch, accepted);
      if (!accepted)
        fail($sformatf("abort of tile %0d rejected", tag));
      else
        tile_state[tag] = TILE_ABORTED;
    end
    disable fork;
    set_page_fault(fault_b, 1'b0);
    set_page_fault(fault_c, 1'b0);

    place_plain(8'h73, "m8k24");
    submit(8'h73);
    wait_done(8'h73, 3000);
    wait_not_busy(20);
  endtask

  // tiles B, C and D take bank 0 in turn. The walk of B's output page is held, so the pre-check
  // lookup of B's store context is still out when B and then C fault in their loads and are
  // aborted. Its answer comes once D's store context runs in bank 0, and must count for nobody.
  task automatic test_check_reuse();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_va [3];
    logic [35:0] held_vpn;
    bit accepted;
    watchdog_cycles = 20000;
    u_memory.latency = 20;
    u_walker.latency_min = 4;
    u_walker.latency_max = 4;
    clear_sticky();
    read_epoch(epoch);

    place_plain(8'h74, "m7k8");
    place_plain(8'h75, "m5k20");
    place_plain(8'h76, "m8k24");
    fault_va[0] = act_beat_va(8'h74, 0, 0);
    fault_va[1] = act_beat_va(8'h75, 0, 0);
    set_page_fault(fault_va[0], 1'b1);
    set_page_fault(fault_va[1], 1'b1);
    held_vpn = tile_out_va[8'h74][47:12];
    u_walker.held[held_vpn] = 1'b1;
    submit(8'h74);
    submit(8'h75);
    submit(8'h76);

    for (int tag = 8'h74; tag <= 8'h75; tag++) begin
      wait_slot(tag, 400, slot, status);
      if (slot < 0)
        break;
      check_slot(tag, slot, status, 1'b0, 0, fault_va[tag - 8'h74], epoch);
      slot_command(slot, ACTION_ABORT, status[15:8], epoch, accepted);
      if (!accepted)
        fail($sformatf("abort of tile %0d rejected", tag));
      else
        tile_state[tag] = TILE_ABORTED;
    end

    wait_first_read(8'h76, 2000);
    wait_cycles(100);
    if (tile_aw[8'h76] != 0)
      fail($sformatf("tile %0d stored while an earlier pre-check lookup was held", 8'h76));
    u_walker.held[held_vpn] = 1'b0;
    wait_done(8'h76, 3000);
    set_page_fault(fault_va[0], 1'b0);
    set_page_fault(fault_va[1], 1'b0);
    wait_not_busy(20);
  endtask

  // Tile A faults on its first activation page while its pre-check, one output page a row, takes a
  // lookup every cycle, so its park cancels the store context with lookups taken in that cycle and the
  // next. Tile B then starts in that bank with its output pages unmapped. The walks of A's later pages
  // and of B's are held until B has run a while. A's answers must count for nobody, so B waits for its
  // own answers, faults on its store page and queues no row that could be dropped as a late fault.
  task automatic precheck_cancel_round(input int first, input int rows_before_boundary);
    int warm;
    int tile_a;
    int tile_b;
    int slot_a;
    int slot_b;
    logic [31:0] status_a;
    logic [31:0] status_b;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] out_va;
    logic [47:0] fault_a;
    int held_row;
    bit accepted;
    warm = first;
    tile_a = first + 1;
    tile_b = first + 2;
    clear_sticky();
    read_epoch(epoch);

    // The tile before leaves the pages of A's first 30 output rows in the TLB, so A's pre-check runs
    // at a lookup a cycle and is at row 30 when the cancel comes. Walks from there on are held.
    held_row = 30;
    out_va = region(tile_a) + 48'h40_0000;
    place_tile(warm, "m32k64", "m32k64", region(warm), 24'd256, region(warm) + 48'h80_0000,
               out_va - 48'h1000 * 48'(32 - held_row), 24'd4096, 1'b0);
    submit(warm);
    wait_done(warm, 5000);

    place_tile(tile_a, "m128k8", "m128k8", region(tile_a), 24'd256, region(tile_a) + 48'h80_0000, out_va,
               24'd4096, 1'b0);
    place_tile(tile_b, "m8k24", "m8k24", region(tile_b), 24'd256, region(tile_b) + 48'h80_0000,
               region(tile_b) + 48'hC0_1000 - 48'(32 * rows_before_boundary), 24'd32, 1'b0);
    fault_a = act_beat_va(tile_a, 0, 0);
    set_page_fault(fault_a, 1'b1);
    for (int row = held_row; row < tile_m[tile_a]; row++)
      u_walker.held[out_row_va(tile_a, row) >> 12] = 1'b1;
    for (int row = 0; row < tile_m[tile_b]; row++) begin
      set_page_fault(out_row_va(tile_b, row), 1'b1);
      u_walker.held[out_row_va(tile_b, row) >> 12] = 1'b1;
    end
    submit(tile_a);
    submit(tile_b);

    wait_slot(tile_a, 400, slot_a, status_a);
    check_slot(tile_a, slot_a, status_a, 1'b0, 0, fault_a, epoch);
    wait_first_read(tile_b, 2000);
    wait_cycles(100);

    // A's answers first, then B's
    for (int row = held_row; row < tile_m[tile_a]; row++)
      u_walker.held[out_row_va(tile_a, row) >> 12] = 1'b0;
    wait_cycles(50);
    for (int row = 0; row < tile_m[tile_b]; row++)
      u_walker.held[out_row_va(tile_b, row) >> 12] = 1'b0;

    wait_slot(tile_b, 400, slot_b, status_b);
    check_slot(tile_b, slot_b, status_b, 1'b1, 32, out_row_va(tile_b, 0), epoch);
    reg_read(REG_STATUS, status);
    if (status[STATUS_LATE_FAULT])
      fail($sformatf("tile %0d set STATUS.late_fault: a row was queued before its own pre-check answered", tile_b));
    if (tile_aw[tile_b] != 0)
      fail($sformatf("store-faulted tile %0d issued %0d writes", tile_b, tile_aw[tile_b]));

    // both reissued once mapped
    for (int row = 0; row < tile_m[tile_b]; row++)
      set_page_fault(out_row_va(tile_b, row), 1'b0);
    slot_command(slot_b, ACTION_REISSUE, status_b[15:8], epoch, accepted);
    if (!accepted)
      fail($sformatf("reissue of tile %0d rejected", tile_b));
    wait_done(tile_b, 3000);
    set_page_fault(fault_a, 1'b0);
    slot_command(slot_a, ACTION_REISSUE, status_a[15:8], epoch, accepted);
    if (!accepted)
      fail($sformatf("reissue of tile %0d rejected", tile_a));
    wait_done(tile_a, 5000);
  endtask

  // A stray answer shows only when it takes B's count of open lookups to zero while B's own walks are
  // held, so B's output rows lie on one page and then on two, for the one or two lookups that A takes
  // in the cycle of the cancel and the cycle after it
  task automatic test_precheck_cancel();
    logic [31:0] done_before;
    logic [31:0] done_after;
    watchdog_cycles = 20000;
    u_memory.latency = 20;
    u_walker.latency_min = 4;
    u_walker.latency_max = 4;
    u_walker.in_order = 1'b1;
    reg_read(REG_TILES_DONE, done_before);

    precheck_cancel_round(8'h77, 8);
    precheck_cancel_round(8'h7A, 4);

    wait_not_busy(20);
    reg_read(REG_TILES_DONE, done_after);
    if (done_after[15:0] != done_before[15:0] + 16'd6)
      fail($sformatf("TILES_DONE went from %0d to %0d, expected 6 more", done_before[15:0], done_after[15:0]));
  endtask

  // Tile B faults on its one activation page and parks with resume 0. Tile A, whose rows lie 4 KiB apart
  // and each across a page end, faults in the activation load of k-block 4. The memory holds A's last
  // eight weight beats back until A has parked and its activation reads have returned, so they come
  // back to back into the weight buffer's staging, and B is reissued around their return. B's weight
  // beat 3 is held too, so that its k-block 1 would load early if its slot counted a beat of A.
  task automatic parked_weight_round(input int tile_b, input int offset, output bit wrong);
    int tile_a;
    int slot_a;
    int slot_b;
    logic [31:0] status_a;
    logic [31:0] status_b;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_a;
    logic [47:0] fault_b;
    longint return_cycle;
    int errors_before;
    bit accepted;
    tile_a = tile_b + 1;
    errors_before = all_errors();
    read_epoch(epoch);

    place_plain(tile_b, "m14k52");
    place_tile(tile_a, "m8k211", "m8k211", region(tile_a) + 48'h1000 - 48'd32, 24'd4096,
               region(tile_a) + 48'h80_0000, region(tile_a) + 48'hC0_0000, 24'd32, 1'b0);
    fault_b = act_beat_va(tile_b, 0, 0);
    fault_a = act_beat_va(tile_a, 7, 1);
    set_page_fault(fault_b, 1'b1);
    set_page_fault(fault_a, 1'b1);

    submit(tile_b);
    wait_slot(tile_b, 400, slot_b, status_b);
    check_slot(tile_b, slot_b, status_b, 1'b0, 0, fault_b, epoch);
    set_page_fault(fault_b, 1'b0);

    // held reads
    fork
      delay_read(translate(tile_wgt_va[tile_b] + 48'(32 * 3)), 40);
    join_none
    submit(tile_a);
    delay_read(translate(tile_wgt_va[tile_a] + 48'(32 * 45)), 100);
    return_cycle = cycle + 100 + u_memory.latency;

    // reissue of B
    while (cycle < return_cycle + offset)
      @(posedge clk);
    reg_write(REG_SLOT_CMD, command_word(slot_b, ACTION_REISSUE, status_b[15:8], epoch));
    reg_read(REG_STATUS, status);
    if (status[STATUS_CMD_ERR])
      fail($sformatf("reissue of tile %0d rejected", tile_b));

    // abort of A
    wait_slot(tile_a, 400, slot_a, status_a);
    check_slot(tile_a, slot_a, status_a, 1'b0, 4, fault_a, epoch);
    if (status_a[7:2] != 6'd4)
      fail($sformatf("tile %0d parked at k-block %0d, expected 4", tile_a, status_a[7:2]));
    slot_command(slot_a, ACTION_ABORT, status_a[15:8], epoch, accepted);
    if (!accepted)
      fail($sformatf("abort of tile %0d rejected", tile_a));
    else
      tile_state[tile_a] = TILE_ABORTED;

    wait_done(tile_b, 3000);
    disable fork;
    set_page_fault(fault_a, 1'b0);
    wrong = all_errors() != errors_before;
  endtask

  // The reissue is written at 40 times a cycle apart, from 20 cycles before A's held beats return.
  // Before the load path waited for staged beats, 4 of the 40 rounds stored wrong rows of B, those whose
  // reissue reached the load unit as A's weight slot was freed.
  task automatic test_parked_weight_stage();
    int wrong_rounds;
    bit wrong;
    watchdog_cycles = 40000;
    u_memory.latency = 12;
    u_walker.latency_min = 4;
    u_walker.latency_max = 12;
    clear_sticky();

    wrong_rounds = 0;
    for (int round = 0; round < 40; round++) begin
      parked_weight_round(8'h10 + 2 * round, round - 20, wrong);
      if (wrong) begin
        wrong_rounds++;
        $display("parked_weight_stage: reissue %0d cycles from the held beats' return, tile %0d stored wrong rows",
                 round - 20, 8'h10 + 2 * round);
      end
    end
    if (wrong_rounds != 0)
      fail($sformatf("%0d of 40 reissue times gave wrong rows of the reissued tile", wrong_rounds));
    wait_not_busy(20);
  endtask

  task automatic directed_engine(input string name, output bit found);
    found = 1'b1;
    case (name)
      "feed_late_beat": test_feed_late_beat();
      "slot_reuse": test_slot_reuse();
      "check_reuse": test_check_reuse();
      "precheck_cancel": test_precheck_cancel();
      "parked_weight_stage": test_parked_weight_stage();
      default: found = 1'b0;
    endcase
  endtask
