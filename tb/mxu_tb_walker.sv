`timescale 1ns/1ps

module mxu_tb_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        judge,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [3:0]  req_id,
  input  logic [35:0] req_vpn,

  output logic        rsp_valid,
  output logic [3:0]  rsp_id,
  output logic [35:0] rsp_vpn,
  output logic [27:0] rsp_ppn,
  output logic        rsp_fault
);

  bit [27:0] ppn_of [bit [35:0]];
  bit [35:0] vpn_of [bit [27:0]];
  bit        faulty [bit [35:0]];
  int        extra_delay [bit [35:0]];
  bit        translated [bit [35:0]];
  bit        held [bit [35:0]];
  int        walks_of [bit [35:0]];
  int        answers_of [bit [35:0]];
  bit [3:0]  last_id_of [bit [35:0]];
  bit        read_at_request [bit [35:0]];

  int latency_min = 20;
  int latency_max = 60;
  int ready_pct = 100;
  int duplicate_pct = 0;
  int junk_pct = 0;
  bit in_order = 1'b0;
  int errors = 0;
  int walks = 0;
  int faults_sent = 0;
  int junk_sent = 0;
  int peak_outstanding = 0;
  longint cycle = 0;

  typedef struct {
    bit [3:0]  id;
    bit [35:0] vpn;
    longint    due;
    bit        current;
    bit        junk;
    bit [27:0] ppn_seen;
  } walk_t;

  walk_t pending [$];

  logic        valid_prev;
  logic        ready_prev;
  logic [39:0] payload_prev;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t walker: %s", $time, message);
  endtask

  task automatic map(input bit [35:0] vpn, input bit [27:0] ppn);
    if (ppn_of.exists(vpn))
      vpn_of.delete(ppn_of[vpn]);
    ppn_of[vpn] = ppn;
    vpn_of[ppn] = vpn;
  endtask

  task automatic set_fault(input bit [35:0] vpn, input bit value);
    faulty[vpn] = value;
  endtask

  // walks outstanding now fill nothing, and nothing translated before stays valid
  task automatic invalidate(input bit all, input bit [35:0] vpn);
    foreach (pending[i])
      if (all || pending[i].vpn == vpn)
        pending[i].current = 1'b0;
    if (all)
      translated.delete();
    else if (translated.exists(vpn))
      translated.delete(vpn);
  endtask

  function automatic bit usable(input bit [27:0] ppn);
    if (!vpn_of.exists(ppn))
      return 1'b0;
    return translated.exists(vpn_of[ppn]);
  endfunction

  function automatic int current_outstanding();
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].current)
        count++;
    return count;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rsp_valid <= 1'b0;

    // request port rules
    if (judge && rst_n && valid_prev && !ready_prev && (!req_valid || {req_id, req_vpn} != payload_prev))
      fail("walk request dropped or changed before ready");
    valid_prev <= req_valid;
    ready_prev <= req_ready;
    payload_prev <= {req_id, req_vpn};

    // the walker is shared and not reset with the engine, so walks in flight answer later
    if (!rst_n) begin
      foreach (pending[i])
        pending[i].current = 1'b0;
      translated.delete();
    end

    if (req_valid && req_ready && judge) begin
      walk_t walk;
      if (!rst_n)
        fail("walk request accepted while the engine is in reset");
      if (!ppn_of.exists(req_vpn))
        fail($sformatf("walk of vpn %h, which no tile uses", req_vpn));
      foreach (pending[i]) begin
        if (pending[i].current && pending[i].id == req_id)
          fail($sformatf("walk id %0d reused while outstanding", req_id));
        if (pending[i].current && pending[i].vpn == req_vpn)
          fail($sformatf("second walk of vpn %h while one is outstanding", req_vpn));
      end
      walk.id = req_id;
      walk.vpn = req_vpn;
      walk.due = cycle + $urandom_range(latency_max, latency_min);
      if (extra_delay.exists(req_vpn))
        walk.due += extra_delay[req_vpn];
      walk.current = 1'b1;
      walk.junk = 1'b0;
      walk.ppn_seen = ppn_of.exists(req_vpn) ? ppn_of[req_vpn] : 28'h0;
      pending.push_back(walk);
      walks++;
      walks_of[req_vpn] = walks_of.exists(req_vpn) ? walks_of[req_vpn] + 1 : 1;
      last_id_of[req_vpn] = req_id;
      if (current_outstanding() > peak_outstanding)
        peak_outstanding = current_outstanding();
      if (current_outstanding() > 16)
        fail("more than 16 walks outstanding");
    end

    // one response a cycle, any due walk in random order, or the oldest first
    begin
      int due_count;
      int chosen;
      due_count = 0;
      chosen = -1;
      foreach (pending[i])
        if (pending[i].due <= cycle && !(held.exists(pending[i].vpn) && held[pending[i].vpn])) begin
          due_count++;
          if (in_order ? chosen < 0 : $urandom_range(due_count - 1) == 0)
            chosen = i;
        end
      if (chosen >= 0) begin
        walk_t walk;
        bit genuine;
        bit fault;
        bit [27:0] ppn;
        walk = pending[chosen];
        pending.delete(chosen);
        genuine = 1'b0;
        foreach (pending[i])
          if (pending[i].current && pending[i].id == walk.id && pending[i].vpn == walk.vpn)
            genuine = 1'b1;
        if (walk.current)
          genuine = 1'b1;
        if (genuine) begin
          // a response that matches an outstanding walk answers it, whichever copy it is
          foreach (pending[i])
            if (pending[i].current && pending[i].id == walk.id && pending[i].vpn == walk.vpn)
              pending[i].current = 1'b0;
          walk.current = 1'b0;
        end
        if (walk.junk) begin
          ppn = 28'hFFF_F000 | 28'($urandom_range(4095));
          fault = 1'($urandom_range(1));
        end else begin
          fault = !ppn_of.exists(walk.vpn) || (faulty.exists(walk.vpn) && faulty[walk.vpn]);
          ppn = fault ? 28'h0 : ppn_of[walk.vpn];
          // a walker that read the page table entry when the request came answers with what it read
          if (!fault && read_at_request.exists(walk.vpn) && read_at_request[walk.vpn])
            ppn = walk.ppn_seen;
        end
        if (genuine && !fault)
          translated[walk.vpn] = 1'b1;
        if (genuine && fault)
          faults_sent++;
        if (!genuine)
          junk_sent++;
        answers_of[walk.vpn] = answers_of.exists(walk.vpn) ? answers_of[walk.vpn] + 1 : 1;
        rsp_valid <= 1'b1;
        rsp_id <= walk.id;
        rsp_vpn <= walk.vpn;
        rsp_ppn <= ppn;
        rsp_fault <= fault;
        if (genuine && $urandom_range(99) < duplicate_pct) begin
          walk.due = cycle + $urandom_range(80, 2);
          pending.push_back(walk);
        end
      end
    end

    if ($urandom_range(999) < junk_pct * 10) begin
      walk_t walk;
      walk.id = 4'($urandom_range(15));
      walk.vpn = {4'hF, 32'($urandom)};
      walk.due = cycle;
      walk.current = 1'b0;
      walk.junk = 1'b1;
      pending.push_back(walk);
    end

    req_ready <= ($urandom_range(99) < ready_pct);
  end

endmodule
