const
  TILES: 2;
  SLOTS: 2;
  BANKS: 2;
  GROUPS: 2;
  PARTS: 1;
  VPNS: 2;
  PPNS: 2;
  IDS: 2;
  SEQS: 4;
  RESETS: 1;
  SUBMITS: 3;
  MAPS: 1;
  REMAPS: 1;
  EVICTS: 0;
  DUPS: 0;
  CAP: 5;

  -- rules of the specification, 1 = on
  LOAD_AFTER_RESERVE: 1;
  STORE_AFTER_ALL_PAGES: 1;
  EPOCH_CHECK: 1;
  WALKER_SYNC: 1;

  -- agents
  A_SEQ: 0;
  A_LDAGU: 1;
  A_STAGU: 2;
  A_TLB: 3;
  A_WALKER: 4;
  A_FAULT: 5;
  A_HOST: 6;

  -- message kinds
  M_RESERVE: 1;
  M_GRANT: 2;
  M_LOAD: 3;
  M_LOOKUP: 4;
  M_XLATE: 5;
  M_WREQ: 6;
  M_WRSP: 7;
  M_LOADED: 8;
  M_LFAULT: 9;
  M_SAVE: 10;
  M_CMD: 12;
  M_REISSUE: 13;
  M_ABORT: 14;
  M_RESTORE: 15;
  M_RESTORED: 16;
  M_STORE: 17;
  M_RELEASE: 18;
  M_STORED: 19;
  M_SFAULT: 20;
  M_INV: 21;
  M_INVDONE: 22;

type
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  group_t: 0..GROUPS-1;
  part_t: 0..PARTS-1;
  lane_t: 0..PARTS;
  vpn_t: 0..VPNS-1;
  ppn_t: 0..PPNS-1;
  id_t: 0..IDS-1;
  seq_t: 0..SEQS-1;
  epoch_t: 0..RESETS;
  agent_t: 0..6;
  kind_t: 1..22;
  box_index_t: 0..CAP-1;

  -- a lane is a load part, or PARTS for the store lookup
  msg_t: record
    kind: kind_t;
    tile: tile_t;
    lane: lane_t;
    vpn: vpn_t;
    ppn: ppn_t;
    ok: boolean;
    id: id_t;
    slot: slot_t;
    seq: seq_t;
    epoch: epoch_t;
    resume: lane_t;
  end;

  tile_state_t: enum {T_IDLE, T_QUEUED, T_WAITRES, T_ACTIVE, T_FAULTING, T_SAVING, T_SAVED, T_STORING};
  part_state_t: enum {P_NONE, P_ISSUED, P_LOADED, P_FAIL, P_DONE};
  slot_state_t: enum {F_FREE, F_RESERVED, F_FULL, F_RESTORE};

  snapshot_t: record
    valid: boolean;
    seq: seq_t;
    epoch: epoch_t;
    tile: tile_t;
  end;

var
  net: array [agent_t] of array [box_index_t] of msg_t;

  -- page table and clocks of the host side
  pt_valid: array [vpn_t] of boolean;
  pt_ppn: array [vpn_t] of ppn_t;
  epoch: epoch_t;
  resets: 0..RESETS;

  -- host
  h_submits: 0..SUBMITS;
  h_maps: 0..MAPS;
  h_remaps: 0..REMAPS;
  h_dups: 0..DUPS;
  h_snap: array [slot_t] of snapshot_t;
  h_inv: boolean;
  h_dirty: array [vpn_t] of boolean;

  -- descriptors
  d_page: array [tile_t] of array [part_t] of vpn_t;
  d_out: array [tile_t] of vpn_t;
  d_barrier: array [tile_t] of boolean;
  d_before: array [tile_t] of array [tile_t] of boolean;

  -- ghost state
  g_live: array [tile_t] of boolean;
  g_stored: array [tile_t] of boolean;
  g_aborted: array [tile_t] of boolean;

  -- sequencer
  s_state: array [tile_t] of tile_state_t;
  s_part: array [tile_t] of array [part_t] of part_state_t;
  s_group: array [tile_t] of array [part_t] of group_t;
  s_has_bank: array [tile_t] of boolean;
  s_bank: array [tile_t] of bank_t;
  s_restore: array [tile_t] of boolean;
  s_slot: array [tile_t] of slot_t;
  s_queue: array [0..1] of tile_t;
  s_qcount: 0..2;
  s_order: array [tile_t] of tile_t;
  s_count: 0..TILES;

  -- agus
  l_busy: array [tile_t] of array [part_t] of boolean;
  a_busy: array [tile_t] of boolean;
  a_slot: array [tile_t] of slot_t;

  -- tlb
  t_valid: array [vpn_t] of boolean;
  t_ppn: array [vpn_t] of ppn_t;
  t_evicts: 0..EVICTS;
  t_busy: array [id_t] of boolean;
  t_vpn: array [id_t] of vpn_t;
  t_stale: array [id_t] of boolean;
  t_wait: array [tile_t] of array [lane_t] of boolean;
  t_wait_id: array [tile_t] of array [lane_t] of id_t;
  t_wait_vpn: array [tile_t] of array [lane_t] of vpn_t;

  -- fault controller
  f_state: array [slot_t] of slot_state_t;
  f_tile: array [slot_t] of tile_t;
  f_seq: array [slot_t] of seq_t;
  f_epoch: array [slot_t] of epoch_t;
  f_resume: array [slot_t] of lane_t;

-- mailboxes

function msg_code(m: msg_t): 0..1000000000;
begin
  return (((((((((m.kind * TILES + m.tile) * (PARTS + 1) + m.lane) * VPNS + m.vpn) * PPNS + m.ppn) * 2
         + (m.ok ? 1 : 0)) * IDS + m.id) * SLOTS + m.slot) * SEQS + m.seq) * (RESETS + 1) + m.epoch)
         * (PARTS + 1) + m.resume;
end;

function new_msg(kind: kind_t; tile: tile_t): msg_t;
var m: msg_t;
begin
  m.kind := kind;
  m.tile := tile;
  m.lane := 0;
  m.vpn := 0;
  m.ppn := 0;
  m.ok := false;
  m.id := 0;
  m.slot := 0;
  m.seq := 0;
  m.epoch := 0;
  m.resume := 0;
  return m;
end;

-- boxes are kept sorted so that a box is a multiset
procedure send(dst: agent_t; m: msg_t);
var j: 0..CAP;
var swap: msg_t;
var done: boolean;
begin
  j := 0;
  while j < CAP & !isundefined(net[dst][j].kind) do
    j := j + 1;
  end;
  assert j < CAP "mailbox overflow";
  net[dst][j] := m;
  done := false;
  while j > 0 & !done do
    if msg_code(net[dst][j - 1]) > msg_code(net[dst][j]) then
      swap := net[dst][j - 1];
      net[dst][j - 1] := net[dst][j];
      net[dst][j] := swap;
      j := j - 1;
    else
      done := true;
    end;
  end;
end;

procedure take(dst: agent_t; i: box_index_t);
begin
  for j: box_index_t do
    if j >= i & j < CAP - 1 then
      net[dst][j] := net[dst][j + 1];
    end;
  end;
  undefine net[dst][CAP - 1];
end;

function present(dst: agent_t; i: box_index_t; kind: kind_t): boolean;
begin
  return !isundefined(net[dst][i].kind) & net[dst][i].kind = kind;
end;

function in_flight_for(v: vpn_t): boolean;
begin
  for i: box_index_t do
    if present(A_WALKER, i, M_WREQ) then
      if net[A_WALKER][i].vpn = v then
        return true;
      end;
    end;
    if present(A_TLB, i, M_WRSP) then
      if net[A_TLB][i].vpn = v then
        return true;
      end;
    end;
  end;
  return false;
end;

-- derived resources

function group_free(g: group_t): boolean;
begin
  for t: tile_t do
    for p: part_t do
      if (s_part[t][p] = P_ISSUED | s_part[t][p] = P_LOADED) & s_group[t][p] = g then
        return false;
      end;
    end;
  end;
  return true;
end;

function bank_free(b: bank_t): boolean;
begin
  for t: tile_t do
    if s_has_bank[t] & s_bank[t] = b then
      return false;
    end;
  end;
  return true;
end;

function first_part(t: tile_t; st: part_state_t): lane_t;
begin
  for p: part_t do
    if s_part[t][p] = st then
      return p;
    end;
  end;
  return PARTS;
end;

function all_done(t: tile_t): boolean;
begin
  return first_part(t, P_NONE) = PARTS & first_part(t, P_ISSUED) = PARTS
       & first_part(t, P_LOADED) = PARTS & first_part(t, P_FAIL) = PARTS;
end;

function resume_point(t: tile_t): lane_t;
begin
  for p: part_t do
    if s_part[t][p] != P_DONE then
      return p;
    end;
  end;
  return PARTS;
end;

function barrier_clear(t: tile_t): boolean;
begin
  if !d_barrier[t] then
    return true;
  end;
  for u: tile_t do
    if d_before[t][u] then
      return false;
    end;
  end;
  return true;
end;

function uses_page(t: tile_t; v: vpn_t): boolean;
begin
  for p: part_t do
    if d_page[t][p] = v then
      return true;
    end;
  end;
  return d_out[t] = v;
end;

function translation_current(v: vpn_t; ppn: ppn_t): boolean;
begin
  return pt_valid[v] & pt_ppn[v] = ppn;
end;

-- retire a tile from the host view
procedure finish(t: tile_t);
begin
  g_live[t] := false;
  undefine d_page[t];
  undefine d_out[t];
  undefine d_barrier[t];
  for u: tile_t do
    d_before[u][t] := false;
    d_before[t][u] := false;
  end;
end;

procedure order_remove(t: tile_t);
var j: 0..TILES;
begin
  j := 0;
  while j < s_count & s_order[j] != t do
    j := j + 1;
  end;
  assert j < s_count "tile not in compute order";
  while j + 1 < s_count do
    s_order[j] := s_order[j + 1];
    j := j + 1;
  end;
  s_count := s_count - 1;
  undefine s_order[s_count];
end;

procedure order_push_front(t: tile_t);
var j: 0..TILES;
begin
  j := s_count;
  while j > 0 do
    s_order[j] := s_order[j - 1];
    j := j - 1;
  end;
  s_order[0] := t;
  s_count := s_count + 1;
end;

procedure free_bank(t: tile_t);
begin
  s_has_bank[t] := false;
  undefine s_bank[t];
end;

procedure clear_tile(t: tile_t);
begin
  s_state[t] := T_IDLE;
  for p: part_t do
    s_part[t][p] := P_NONE;
    undefine s_group[t][p];
    l_busy[t][p] := false;
  end;
  free_bank(t);
  s_restore[t] := false;
  undefine s_slot[t];
  a_busy[t] := false;
  undefine a_slot[t];
  for l: lane_t do
    t_wait[t][l] := false;
    undefine t_wait_id[t][l];
    undefine t_wait_vpn[t][l];
  end;
end;

procedure reset_engine();
begin
  for t: tile_t do
    clear_tile(t);
  end;
  undefine s_queue;
  s_qcount := 0;
  undefine s_order;
  s_count := 0;
  for v: vpn_t do
    t_valid[v] := false;
    undefine t_ppn[v];
  end;
  for i: id_t do
    t_busy[i] := false;
    t_stale[i] := false;
    undefine t_vpn[i];
  end;
  for s: slot_t do
    f_state[s] := F_FREE;
    undefine f_tile[s];
    f_seq[s] := 0;
    undefine f_epoch[s];
    undefine f_resume[s];
  end;
end;

startstate
begin
  undefine net;
  pt_valid[0] := true;
  pt_ppn[0] := 0;
  pt_valid[1] := false;
  undefine pt_ppn[1];
  epoch := 0;
  resets := 0;
  h_submits := 0;
  h_maps := 0;
  h_remaps := 0;
  h_dups := 0;
  h_inv := false;
  for s: slot_t do
    h_snap[s].valid := false;
    undefine h_snap[s].seq;
    undefine h_snap[s].epoch;
    undefine h_snap[s].tile;
  end;
  for v: vpn_t do
    h_dirty[v] := false;
  end;
  undefine d_page;
  undefine d_out;
  undefine d_barrier;
  for t: tile_t do
    g_live[t] := false;
    g_stored[t] := false;
    g_aborted[t] := false;
    for u: tile_t do
      d_before[t][u] := false;
    end;
  end;
  t_evicts := 0;
  reset_engine();
end;

-- host

-- page shapes: all on page 0, store on page 1, all on page 1
ruleset t: tile_t; shape: 0..2 do
  -- the last descriptors are sent only after an engine reset
  rule "host submits a descriptor"
    !g_live[t] & s_state[t] = T_IDLE & h_submits < SUBMITS - RESETS + resets & s_qcount < 2 & !h_inv
    & !h_dirty[shape = 2 ? 1 : 0] & !(shape > 0 & h_dirty[1])
  ==>
  begin
    for p: part_t do
      d_page[t][p] := (shape = 2) ? 1 : 0;
    end;
    d_out[t] := (shape >= 1) ? 1 : 0;
    -- tile 1 always carries the barrier bit
    d_barrier[t] := t = 1;
    for u: tile_t do
      d_before[t][u] := g_live[u];
    end;
    g_live[t] := true;
    g_stored[t] := false;
    g_aborted[t] := false;
    h_submits := h_submits + 1;
    s_state[t] := T_QUEUED;
    s_queue[s_qcount] := t;
    s_qcount := s_qcount + 1;
  end;
end;

ruleset s: slot_t do
  rule "host reads a slot"
    f_state[s] = F_FULL & !h_snap[s].valid
    & !exists i: box_index_t do present(A_FAULT, i, M_CMD) & net[A_FAULT][i].slot = s endexists
  ==>
  begin
    h_snap[s].valid := true;
    h_snap[s].seq := f_seq[s];
    h_snap[s].epoch := f_epoch[s];
    h_snap[s].tile := f_tile[s];
  end;
end;

ruleset v: vpn_t do
  rule "host maps a faulting page"
    !pt_valid[v] & h_maps < MAPS
  ==>
  begin
    pt_valid[v] := true;
    pt_ppn[v] := PPNS - 1;
    h_maps := h_maps + 1;
  end;
end;

ruleset s: slot_t; abort: boolean do
  rule "host writes a slot command"
    h_snap[s].valid
  ==>
  var m: msg_t;
  begin
    if EPOCH_CHECK = 1 & h_snap[s].epoch != epoch then
      -- rejected at the register, cmd_err
    else
      m := new_msg(M_CMD, h_snap[s].tile);
      m.slot := s;
      m.ok := abort;
      m.seq := h_snap[s].seq;
      m.epoch := h_snap[s].epoch;
      send(A_FAULT, m);
    end;
    h_snap[s].valid := false;
    undefine h_snap[s].seq;
    undefine h_snap[s].epoch;
    undefine h_snap[s].tile;
  end;
end;

ruleset v: vpn_t do
  rule "host remaps an unused page and invalidates it"
    h_remaps < REMAPS & pt_valid[v] & !h_inv
    & forall t: tile_t do !(g_live[t] & uses_page(t, v)) endforall
    & (WALKER_SYNC = 0 | !in_flight_for(v))
  ==>
  var m: msg_t;
  begin
    pt_valid[v] := false;
    undefine pt_ppn[v];
    h_remaps := h_remaps + 1;
    h_dirty[v] := true;
    h_inv := true;
    m := new_msg(M_INV, 0);
    m.vpn := v;
    send(A_TLB, m);
  end;
end;

ruleset i: box_index_t do
  rule "host receives"
    !isundefined(net[A_HOST][i].kind)
  ==>
  var m: msg_t;
  begin
    m := net[A_HOST][i];
    take(A_HOST, i);
    if m.kind = M_INVDONE & h_inv then
      h_inv := false;
      for v: vpn_t do
        h_dirty[v] := false;
      end;
    else
      error "host: unexpected message";
    end;
  end;
end;

-- resets

rule "engine reset"
  resets < RESETS
==>
var keep: array [box_index_t] of msg_t;
begin
  resets := resets + 1;
  if EPOCH_CHECK = 1 then
    epoch := epoch + 1;
  end;
  for t: tile_t do
    if g_live[t] then
      finish(t);
    end;
  end;
  reset_engine();
  undefine net[A_SEQ];
  undefine net[A_LDAGU];
  undefine net[A_STAGU];
  undefine net[A_HOST];
  if EPOCH_CHECK = 1 then
    undefine net[A_FAULT];
  else
    for i: box_index_t do
      if !isundefined(net[A_FAULT][i].kind) then
        if net[A_FAULT][i].kind != M_CMD then
          undefine net[A_FAULT][i];
        end;
      end;
    end;
    keep := net[A_FAULT];
    undefine net[A_FAULT];
    for i: box_index_t do
      if !isundefined(keep[i].kind) then
        send(A_FAULT, keep[i]);
      end;
    end;
  end;

  -- walker responses are still on their way
  keep := net[A_TLB];
  undefine net[A_TLB];
  for i: box_index_t do
    if !isundefined(keep[i].kind) then
      if keep[i].kind = M_WRSP then
        send(A_TLB, keep[i]);
      end;
    end;
  end;

  -- the tlb is empty, so an invalidation in progress has nothing left to do
  h_inv := false;
  for v: vpn_t do
    h_dirty[v] := false;
  end;
end;

-- sequencer

ruleset t: tile_t do
  rule "sequencer asks for a save slot"
    s_qcount > 0 & s_queue[0] = t
    & forall u: tile_t do s_state[u] != T_WAITRES endforall
  ==>
  begin
    if s_qcount = 2 then
      s_queue[0] := s_queue[1];
    else
      undefine s_queue[0];
    end;
    undefine s_queue[1];
    s_qcount := s_qcount - 1;
    s_state[t] := T_WAITRES;
    send(A_FAULT, new_msg(M_RESERVE, t));
  end;
end;

function earlier_needs_loads(t: tile_t): boolean;
var j: 0..TILES;
begin
  j := 0;
  while j < s_count & s_order[j] != t do
    if s_state[s_order[j]] = T_ACTIVE & first_part(s_order[j], P_NONE) < PARTS then
      return true;
    end;
    j := j + 1;
  end;
  return false;
end;

ruleset t: tile_t; g: group_t do
  rule "sequencer starts a load"
    ((s_state[t] = T_ACTIVE & !s_restore[t] & !earlier_needs_loads(t))
     | (LOAD_AFTER_RESERVE = 0 & (s_state[t] = T_QUEUED | s_state[t] = T_WAITRES)))
    & first_part(t, P_NONE) < PARTS & first_part(t, P_FAIL) = PARTS
    & group_free(g) & forall h: group_t do h >= g | !group_free(h) endforall
    & barrier_clear(t)
  ==>
  var p: part_t;
  var m: msg_t;
  begin
    p := first_part(t, P_NONE);
    s_part[t][p] := P_ISSUED;
    s_group[t][p] := g;
    m := new_msg(M_LOAD, t);
    m.lane := p;
    send(A_LDAGU, m);
  end;
end;

ruleset t: tile_t; b: bank_t do
  rule "sequencer gives a bank"
    s_state[t] = T_ACTIVE & !s_has_bank[t] & bank_free(b)
    & forall c: bank_t do c >= b | !bank_free(c) endforall
  ==>
  var m: msg_t;
  begin
    assert exists s: slot_t do f_state[s] != F_FREE & f_tile[s] = t endexists "bank without a save slot";
    s_has_bank[t] := true;
    s_bank[t] := b;
    if s_restore[t] then
      m := new_msg(M_RESTORE, t);
      m.slot := s_slot[t];
      send(A_FAULT, m);
    end;
  end;
end;

ruleset t: tile_t; p: part_t do
  rule "array computes a part"
    s_has_bank[t] & !s_restore[t] & s_part[t][p] = P_LOADED & resume_point(t) = p
    & (s_state[t] = T_ACTIVE | s_state[t] = T_FAULTING | s_state[t] = T_STORING)
  ==>
  begin
    s_part[t][p] := P_DONE;
    undefine s_group[t][p];
  end;
end;

ruleset t: tile_t do
  rule "sequencer starts the store"
    s_state[t] = T_ACTIVE & s_has_bank[t] & !s_restore[t] & barrier_clear(t)
    & (all_done(t)
       | (STORE_AFTER_ALL_PAGES = 0 & resume_point(t) = PARTS - 1
          & first_part(t, P_NONE) = PARTS & first_part(t, P_FAIL) = PARTS))
  ==>
  var m: msg_t;
  begin
    s_state[t] := T_STORING;
    m := new_msg(M_STORE, t);
    m.slot := s_slot[t];
    send(A_STAGU, m);
  end;
end;

ruleset t: tile_t do
  rule "sequencer saves a drained tile"
    s_state[t] = T_FAULTING & first_part(t, P_ISSUED) = PARTS
    & !(s_has_bank[t] & resume_point(t) < PARTS & s_part[t][resume_point(t)] = P_LOADED)
  ==>
  var m: msg_t;
  begin
    m := new_msg(M_SAVE, t);
    m.resume := resume_point(t);
    m.slot := s_slot[t];
    for p: part_t do
      if s_part[t][p] != P_DONE then
        s_part[t][p] := P_NONE;
        undefine s_group[t][p];
      end;
    end;
    s_state[t] := T_SAVING;
    send(A_FAULT, m);
  end;
end;

ruleset i: box_index_t do
  rule "sequencer receives"
    !isundefined(net[A_SEQ][i].kind)
  ==>
  var m: msg_t;
  var t: tile_t;
  begin
    m := net[A_SEQ][i];
    take(A_SEQ, i);
    t := m.tile;
    switch m.kind
    case M_GRANT:
      if s_state[t] != T_WAITRES then
        error "sequencer: unexpected grant";
      end;
      s_state[t] := (first_part(t, P_FAIL) < PARTS) ? T_FAULTING : T_ACTIVE;
      s_slot[t] := m.slot;
      s_order[s_count] := t;
      s_count := s_count + 1;
    case M_LOADED:
      if s_part[t][m.lane] != P_ISSUED then
        error "sequencer: unexpected load completion";
      end;
      s_part[t][m.lane] := P_LOADED;
    case M_LFAULT:
      if s_part[t][m.lane] != P_ISSUED then
        error "sequencer: unexpected load fault";
      end;
      if s_state[t] = T_STORING | g_stored[t] then
        error "load page fault after the tile started to store";
      end;
      s_part[t][m.lane] := P_FAIL;
      undefine s_group[t][m.lane];
      if s_state[t] = T_ACTIVE then
        s_state[t] := T_FAULTING;
      end;
    case M_REISSUE:
      if s_state[t] != T_SAVED then
        error "sequencer: unexpected reissue";
      end;
      for p: part_t do
        s_part[t][p] := (p < m.resume) ? P_DONE : P_NONE;
      end;
      s_slot[t] := m.slot;
      s_restore[t] := true;
      s_state[t] := T_ACTIVE;
      order_push_front(t);
    case M_ABORT:
      if s_state[t] != T_SAVED then
        error "sequencer: unexpected abort";
      end;
      clear_tile(t);
      g_aborted[t] := true;
      finish(t);
    case M_RESTORED:
      if s_state[t] != T_ACTIVE | !s_restore[t] | !s_has_bank[t] then
        error "sequencer: unexpected restore completion";
      end;
      s_restore[t] := false;
    case M_STORED:
      if s_state[t] != T_STORING then
        error "sequencer: unexpected store completion";
      end;
      order_remove(t);
      clear_tile(t);
      finish(t);
    case M_SFAULT:
      if s_state[t] != T_STORING then
        error "sequencer: unexpected store fault";
      end;
      m := new_msg(M_SAVE, t);
      m.resume := PARTS;
      m.slot := s_slot[t];
      s_state[t] := T_SAVING;
      send(A_FAULT, m);
    else
      error "sequencer: unexpected message";
    end;
  end;
end;

-- load agu

ruleset i: box_index_t do
  rule "load agu receives"
    !isundefined(net[A_LDAGU][i].kind)
  ==>
  var m: msg_t;
  var r: msg_t;
  var t: tile_t;
  begin
    m := net[A_LDAGU][i];
    take(A_LDAGU, i);
    t := m.tile;
    switch m.kind
    case M_LOAD:
      if l_busy[t][m.lane] then
        error "load agu: unexpected load";
      end;
      l_busy[t][m.lane] := true;
      r := new_msg(M_LOOKUP, t);
      r.lane := m.lane;
      r.vpn := d_page[t][m.lane];
      send(A_TLB, r);
    case M_XLATE:
      if !l_busy[t][m.lane] then
        error "load agu: unexpected translation";
      end;
      l_busy[t][m.lane] := false;
      if m.ok then
        assert translation_current(d_page[t][m.lane], m.ppn) "load uses a stale translation";
        assert barrier_clear(t) "load of a barrier tile before earlier tiles finished";
        r := new_msg(M_LOADED, t);
      else
        r := new_msg(M_LFAULT, t);
      end;
      r.lane := m.lane;
      send(A_SEQ, r);
    else
      error "load agu: unexpected message";
    end;
  end;
end;

-- store agu

ruleset i: box_index_t do
  rule "store agu receives"
    !isundefined(net[A_STAGU][i].kind)
  ==>
  var m: msg_t;
  var r: msg_t;
  var t: tile_t;
  begin
    m := net[A_STAGU][i];
    take(A_STAGU, i);
    t := m.tile;
    switch m.kind
    case M_STORE:
      if a_busy[t] then
        error "store agu: unexpected store";
      end;
      a_busy[t] := true;
      a_slot[t] := m.slot;
      r := new_msg(M_LOOKUP, t);
      r.lane := PARTS;
      r.vpn := d_out[t];
      send(A_TLB, r);
    case M_XLATE:
      if !a_busy[t] then
        error "store agu: unexpected translation";
      end;
      a_busy[t] := false;
      if m.ok then
        assert translation_current(d_out[t], m.ppn) "store uses a stale translation";
        assert !g_aborted[t] "store of an aborted tile";
        assert barrier_clear(t) "store of a barrier tile before earlier tiles finished";
        g_stored[t] := true;
        r := new_msg(M_RELEASE, t);
        r.slot := a_slot[t];
        send(A_FAULT, r);
        send(A_SEQ, new_msg(M_STORED, t));
      else
        send(A_SEQ, new_msg(M_SFAULT, t));
      end;
      undefine a_slot[t];
    else
      error "store agu: unexpected message";
    end;
  end;
end;

-- tlb

function free_id_exists(): boolean;
begin
  return exists i: id_t do !t_busy[i] endexists;
end;

function walk_for(v: vpn_t): boolean;
begin
  return exists i: id_t do t_busy[i] & !t_stale[i] & t_vpn[i] = v endexists;
end;

procedure answer(t: tile_t; l: lane_t; ok: boolean; p: ppn_t);
var r: msg_t;
begin
  r := new_msg(M_XLATE, t);
  r.lane := l;
  r.ok := ok;
  if ok then
    r.ppn := p;
  end;
  if l = PARTS then
    send(A_STAGU, r);
  else
    send(A_LDAGU, r);
  end;
end;

ruleset i: box_index_t do
  rule "tlb receives"
    !isundefined(net[A_TLB][i].kind)
    & (net[A_TLB][i].kind != M_LOOKUP
       | t_valid[net[A_TLB][i].vpn] | walk_for(net[A_TLB][i].vpn) | free_id_exists())
  ==>
  var m: msg_t;
  var r: msg_t;
  var t: tile_t;
  var id: id_t;
  begin
    m := net[A_TLB][i];
    take(A_TLB, i);
    t := m.tile;
    switch m.kind
    case M_LOOKUP:
      if t_wait[t][m.lane] then
        error "tlb: unexpected lookup";
      end;
      if t_valid[m.vpn] then
        answer(t, m.lane, true, t_ppn[m.vpn]);
      else
        if walk_for(m.vpn) then
          for j: id_t do
            if t_busy[j] & !t_stale[j] & t_vpn[j] = m.vpn then
              id := j;
            end;
          end;
        else
          for j: id_t do
            if !t_busy[j] then
              id := j;
            end;
          end;
          t_busy[id] := true;
          t_vpn[id] := m.vpn;
          t_stale[id] := false;
          r := new_msg(M_WREQ, 0);
          r.id := id;
          r.vpn := m.vpn;
          send(A_WALKER, r);
        end;
        t_wait[t][m.lane] := true;
        t_wait_id[t][m.lane] := id;
        t_wait_vpn[t][m.lane] := m.vpn;
      end;
    case M_WRSP:
      if t_busy[m.id] & t_vpn[m.id] = m.vpn then
        id := m.id;
        if !t_stale[id] & m.ok then
          t_valid[m.vpn] := true;
          t_ppn[m.vpn] := m.ppn;
        end;
        for u: tile_t do
          for l: lane_t do
            if t_wait[u][l] & t_wait_id[u][l] = id then
              if t_stale[id] then
                r := new_msg(M_LOOKUP, u);
                r.lane := l;
                r.vpn := t_wait_vpn[u][l];
                send(A_TLB, r);
              else
                answer(u, l, m.ok, m.ppn);
              end;
              t_wait[u][l] := false;
              undefine t_wait_id[u][l];
              undefine t_wait_vpn[u][l];
            end;
          end;
        end;
        t_busy[id] := false;
        t_stale[id] := false;
        undefine t_vpn[id];
      end;
    case M_INV:
      t_valid[m.vpn] := false;
      undefine t_ppn[m.vpn];
      for j: id_t do
        if t_busy[j] & t_vpn[j] = m.vpn then
          t_stale[j] := true;
        end;
      end;
      send(A_HOST, new_msg(M_INVDONE, 0));
    else
      error "tlb: unexpected message";
    end;
  end;
end;

ruleset v: vpn_t do
  rule "tlb replaces an entry"
    t_valid[v] & t_evicts < EVICTS
  ==>
  begin
    t_valid[v] := false;
    undefine t_ppn[v];
    t_evicts := t_evicts + 1;
  end;
end;

-- walker, which no engine reset reaches

ruleset i: box_index_t; dup: boolean do
  rule "walker answers"
    present(A_WALKER, i, M_WREQ) & (!dup | h_dups < DUPS)
  ==>
  var m: msg_t;
  var r: msg_t;
  begin
    m := net[A_WALKER][i];
    take(A_WALKER, i);
    r := new_msg(M_WRSP, 0);
    r.id := m.id;
    r.vpn := m.vpn;
    r.ok := pt_valid[m.vpn];
    if r.ok then
      r.ppn := pt_ppn[m.vpn];
    end;
    send(A_TLB, r);
    if dup then
      h_dups := h_dups + 1;
      send(A_TLB, r);
    end;
  end;
end;

-- fault controller

ruleset i: box_index_t do
  rule "fault controller receives"
    !isundefined(net[A_FAULT][i].kind)
    & (net[A_FAULT][i].kind != M_RESERVE | exists s: slot_t do f_state[s] = F_FREE endexists)
  ==>
  var m: msg_t;
  var r: msg_t;
  var t: tile_t;
  var s: slot_t;
  var found: boolean;
  begin
    m := net[A_FAULT][i];
    take(A_FAULT, i);
    t := m.tile;
    s := m.slot;
    found := f_state[s] != F_FREE & f_tile[s] = t;
    switch m.kind
    case M_RESERVE:
      for j: slot_t do
        if f_state[j] = F_FREE then
          s := j;
        end;
      end;
      f_state[s] := F_RESERVED;
      f_tile[s] := t;
      r := new_msg(M_GRANT, t);
      r.slot := s;
      send(A_SEQ, r);
    case M_SAVE:
      if !found | f_state[s] != F_RESERVED then
        error "fault controller: save without a reserved slot";
      end;
      if s_state[t] != T_SAVING then
        error "fault controller: save of a tile that is not draining";
      end;

      -- the slot turns full in the cycle that the bank is released
      f_state[s] := F_FULL;
      f_seq[s] := (f_seq[s] + 1) % SEQS;
      f_epoch[s] := epoch;
      f_resume[s] := m.resume;
      s_state[t] := T_SAVED;
      free_bank(t);
      order_remove(t);
    case M_RELEASE:
      if !found | f_state[s] != F_RESERVED then
        error "fault controller: unexpected release";
      end;
      f_state[s] := F_FREE;
      undefine f_tile[s];
      undefine f_resume[s];
      undefine f_epoch[s];
    case M_RESTORE:
      if !found | f_state[s] != F_RESTORE then
        error "fault controller: unexpected restore";
      end;
      f_state[s] := F_RESERVED;
      undefine f_resume[s];
      undefine f_epoch[s];
      send(A_SEQ, new_msg(M_RESTORED, t));
    case M_CMD:
      if f_state[s] = F_FULL & f_seq[s] = m.seq & (EPOCH_CHECK = 0 | f_epoch[s] = m.epoch) then
        assert f_tile[s] = m.tile "slot command acts on another tile";
        if m.ok then
          r := new_msg(M_ABORT, f_tile[s]);
          f_state[s] := F_FREE;
          undefine f_tile[s];
          undefine f_resume[s];
          undefine f_epoch[s];
        else
          r := new_msg(M_REISSUE, f_tile[s]);
          r.resume := f_resume[s];
          r.slot := s;
          f_state[s] := F_RESTORE;
        end;
        send(A_SEQ, r);
      end;
    else
      error "fault controller: unexpected message";
    end;
  end;
end;

-- end of work

rule "quiescent"
  forall t: tile_t do !g_live[t] endforall
  & forall a: agent_t do forall i: box_index_t do isundefined(net[a][i].kind) | a = A_WALKER | a = A_TLB endforall endforall
==>
begin
end;

invariant "a tile in a bank owns a save slot until its first store"
  forall t: tile_t do
    (s_has_bank[t] & !g_stored[t]) -> exists s: slot_t do f_state[s] != F_FREE & f_tile[s] = t endexists
  endforall;

invariant "one bank per tile owner"
  forall t: tile_t do forall u: tile_t do
    (t != u & s_has_bank[t] & s_has_bank[u]) -> s_bank[t] != s_bank[u]
  endforall endforall;

invariant "tlb holds only current translations"
  forall v: vpn_t do
    (t_valid[v] & !h_dirty[v]) -> translation_current(v, t_ppn[v])
  endforall;
