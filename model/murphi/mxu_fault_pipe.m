const
  TILES: 2;
  SLOTS: 2;
  BANKS: 2;
  IDS: 2;
  VPNS: 2;
  KBS: 2;
  SEQS: 4;
  RESETS: 1;
  LOAD_PAGE: 0;
  STORE_PAGE: 1;

  -- rules of the specification, 1 = on
  SLOT_STALL: 1;
  FILL_MATCH: 1;
  EPOCH_CHECK: 1;

  -- pipeline events
  E_SAVE: 1;
  E_RELEASE: 2;
  E_RESTORED: 3;
  E_CMD: 4;
  E_RESERVE: 5;

type
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  id_t: 0..IDS-1;
  vpn_t: 0..VPNS-1;
  kb_t: 0..KBS;
  seq_t: 0..SEQS-1;
  epoch_t: 0..RESETS;
  event_kind_t: 1..5;
  stage_t: 0..2;

  slot_state_t: enum {S_FREE, S_RESERVED, S_FULL, S_RESTORE};

  -- seen_* hold what stage 1 read, accept what stage 2 decided
  event_t: record
    kind: event_kind_t;
    tile: tile_t;
    slot: slot_t;
    seq: seq_t;
    abort: boolean;
    epoch: epoch_t;
    life: epoch_t;
    seen_free: array [slot_t] of boolean;
    seen_state: slot_state_t;
    seen_seq: seq_t;
    accept: boolean;
  end;
  tile_state_t: enum {T_QUEUED, T_WAITRES, T_WAITBANK, T_LOAD, T_COMPUTE, T_DRAIN, T_SAVED,
                      T_STXLATE, T_STORING, T_DONE};
  tracker_state_t: enum {W_FREE, W_WALK, W_FILLED};

  lookup_t: record
    tile: tile_t;
    vpn: vpn_t;
    hit: boolean;
  end;

var
  -- fault controller pipeline and tables
  stage: array [stage_t] of event_t;
  age: 0..3;
  slot_state: array [slot_t] of slot_state_t;
  slot_tile: array [slot_t] of tile_t;
  slot_seq: array [slot_t] of seq_t;
  slot_epoch: array [slot_t] of epoch_t;
  slot_life: array [slot_t] of epoch_t;
  bank_busy: array [bank_t] of boolean;

  -- tiles
  tile_state: array [tile_t] of tile_state_t;
  tile_slot: array [tile_t] of slot_t;
  tile_bank: array [tile_t] of bank_t;
  tile_kb: array [tile_t] of kb_t;
  tile_restore: array [tile_t] of boolean;
  tile_wait: array [tile_t] of boolean;
  tile_wait_id: array [tile_t] of id_t;
  tile_ok: array [tile_t] of boolean;
  tile_answer: array [tile_t] of boolean;

  -- tlb lookup pipeline and walk trackers
  lookup: array [stage_t] of lookup_t;
  entry_valid: array [vpn_t] of boolean;
  tracker: array [id_t] of tracker_state_t;
  tracker_vpn: array [id_t] of vpn_t;
  tracker_ok: array [id_t] of boolean;
  tracker_age: array [id_t] of 0..3;

  -- walker, which no engine reset reaches
  walker_pending: array [id_t] of boolean;
  walker_vpn: array [id_t] of vpn_t;
  walker_old: array [id_t] of boolean;
  walker_old_vpn: array [id_t] of vpn_t;

  -- host and crossing
  epoch: epoch_t;
  resets: 0..RESETS;
  life: epoch_t;
  snap_valid: boolean;
  snap: event_t;
  crossing_valid: boolean;
  crossing: event_t;
  aborted: array [tile_t] of boolean;

function stage_holds_slot(s: slot_t): boolean;
begin
  for k: stage_t do
    if k > 0 & !isundefined(stage[k].kind) then
      if stage[k].kind != E_RESERVE & stage[k].slot = s then
        return true;
      end;
      if stage[k].kind = E_RESERVE & !isundefined(stage[k].slot) then
        if stage[k].slot = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_tile(t: tile_t);
begin
  undefine tile_slot[t];
  undefine tile_bank[t];
  undefine tile_kb[t];
  tile_restore[t] := false;
  tile_wait[t] := false;
  undefine tile_wait_id[t];
  undefine tile_ok[t];
  tile_answer[t] := false;
end;

procedure reset_engine();
begin
  undefine stage;
  age := 0;
  for s: slot_t do
    slot_state[s] := S_FREE;
    undefine slot_tile[s];
    slot_seq[s] := 0;
    undefine slot_epoch[s];
    undefine slot_life[s];
  end;
  for b: bank_t do
    bank_busy[b] := false;
  end;
  for t: tile_t do
    tile_state[t] := T_QUEUED;
    clear_tile(t);
  end;
  undefine lookup;
  for v: vpn_t do
    entry_valid[v] := false;
  end;
  for i: id_t do
    tracker[i] := W_FREE;
    undefine tracker_vpn[i];
    undefine tracker_ok[i];
    tracker_age[i] := 0;
  end;
end;

startstate
begin
  reset_engine();
  for i: id_t do
    walker_pending[i] := false;
    undefine walker_vpn[i];
    walker_old[i] := false;
    undefine walker_old_vpn[i];
  end;
  epoch := 0;
  resets := 0;
  life := 0;
  snap_valid := false;
  undefine snap;
  crossing_valid := false;
  undefine crossing;
  for t: tile_t do
    aborted[t] := false;
  end;
end;

-- one engine cycle

procedure write_back(e: event_t);
var t: tile_t;
var s: slot_t;
begin
  t := e.tile;
  s := e.slot;
  switch e.kind
  case E_RESERVE:
    assert slot_state[s] = S_FREE "reservation of a slot that is not free";
    slot_state[s] := S_RESERVED;
    slot_tile[s] := t;
    assert tile_state[t] = T_WAITRES "grant to a tile that did not ask";
    tile_state[t] := T_WAITBANK;
    tile_slot[t] := s;
  case E_SAVE:
    assert slot_state[s] = S_RESERVED & slot_tile[s] = t "save without its reservation";
    slot_state[s] := S_FULL;
    slot_seq[s] := (slot_seq[s] + 1) % SEQS;
    slot_epoch[s] := epoch;
    slot_life[s] := life;
    bank_busy[tile_bank[t]] := false;
    undefine tile_bank[t];
    tile_state[t] := T_SAVED;
  case E_RELEASE:
    assert slot_state[s] = S_RESERVED & slot_tile[s] = t "release of a slot the tile does not hold";
    slot_state[s] := S_FREE;
    undefine slot_tile[s];
    bank_busy[tile_bank[t]] := false;
    tile_state[t] := T_DONE;
    clear_tile(t);
  case E_RESTORED:
    assert slot_state[s] = S_RESTORE & slot_tile[s] = t "restore of a slot the tile does not hold";
    slot_state[s] := S_RESERVED;
    undefine slot_epoch[s];
    undefine slot_life[s];
    tile_restore[t] := false;
  case E_CMD:
    if e.accept then
      assert slot_state[s] = S_FULL "slot command acts on a slot that is not full";
      assert slot_tile[s] = e.tile & slot_life[s] = e.life "slot command acts on another tile";
      t := slot_tile[s];
      if e.abort then
        slot_state[s] := S_FREE;
        undefine slot_tile[s];
        aborted[t] := true;
        tile_state[t] := T_DONE;
        clear_tile(t);
      else
        slot_state[s] := S_RESTORE;
        tile_state[t] := T_WAITBANK;
        tile_restore[t] := true;
      end;
      undefine slot_epoch[s];
      undefine slot_life[s];
    end;
  end;
end;

function next_event(): event_t;
var e: event_t;
begin
  undefine e;
  for t: tile_t do
    if isundefined(e.kind) & tile_state[t] = T_DRAIN then
      e.kind := E_SAVE;
      e.tile := t;
      e.slot := tile_slot[t];
    end;
  end;
  for t: tile_t do
    if isundefined(e.kind) & tile_state[t] = T_STORING then
      e.kind := E_RELEASE;
      e.tile := t;
      e.slot := tile_slot[t];
    end;
  end;
  for t: tile_t do
    if isundefined(e.kind) & tile_restore[t] & !isundefined(tile_bank[t]) & tile_state[t] = T_LOAD then
      e.kind := E_RESTORED;
      e.tile := t;
      e.slot := tile_slot[t];
    end;
  end;
  if isundefined(e.kind) & crossing_valid then
    e := crossing;
  end;
  for t: tile_t do
    if isundefined(e.kind) & tile_state[t] = T_QUEUED
       & forall u: tile_t do tile_state[u] != T_WAITRES endforall then
      e.kind := E_RESERVE;
      e.tile := t;
    end;
  end;
  return e;
end;

-- a source holds its event until it has passed, the crossing does not
function event_in_flight(e: event_t): boolean;
begin
  if e.kind = E_CMD then
    return false;
  end;
  for k: stage_t do
    if !isundefined(stage[k].kind) then
      if stage[k].kind = e.kind & stage[k].tile = e.tile then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure respond(t: tile_t; ok: boolean);
begin
  tile_answer[t] := true;
  tile_ok[t] := ok;
  tile_wait[t] := false;
  undefine tile_wait_id[t];
end;

procedure wake(i: id_t; ok: boolean);
begin
  for t: tile_t do
    if tile_wait[t] then
      if tile_wait_id[t] = i then
        respond(t, ok);
      end;
    end;
  end;
end;

ruleset rsp: 0..3; rid: id_t; host: 0..3; rst: boolean do
  rule "clock"
    (rsp = 0 | (rsp <= 2 & walker_pending[rid]) | (rsp = 3 & walker_old[rid]))
    & (host != 1 | (!snap_valid & exists s: slot_t do slot_state[s] = S_FULL endexists))
    & (host < 2 | (snap_valid & !crossing_valid))
    & (!rst | resets < RESETS)
  ==>
  var e: event_t;
  var old_entry: array [vpn_t] of boolean;
  var l: lookup_t;
  var v: vpn_t;
  var found: boolean;
  var chosen: id_t;
  var held: boolean;
  var old_state: array [slot_t] of slot_state_t;
  var old_seq: array [slot_t] of seq_t;
  begin
    if rst then
      resets := resets + 1;
      if EPOCH_CHECK = 1 then
        epoch := epoch + 1;
        crossing_valid := false;
        undefine crossing;
      end;
      life := life + 1;
      for i: id_t do
        if walker_pending[i] then
          walker_old[i] := true;
          walker_old_vpn[i] := walker_vpn[i];
          walker_pending[i] := false;
          undefine walker_vpn[i];
        end;
      end;
      for t: tile_t do
        aborted[t] := false;
      end;
      reset_engine();
    else

      -- host side
      if host = 1 then
        for s: slot_t do
          if !snap_valid & slot_state[s] = S_FULL then
            snap_valid := true;
            snap.kind := E_CMD;
            snap.slot := s;
            snap.tile := slot_tile[s];
            snap.seq := slot_seq[s];
            snap.epoch := slot_epoch[s];
            snap.life := slot_life[s];
          end;
        end;
      end;
      if host >= 2 then
        crossing_valid := true;
        crossing := snap;
        crossing.abort := host = 3;
        snap_valid := false;
        undefine snap;
      end;

      -- tracker ageing, then the walker response
      for i: id_t do
        if tracker[i] = W_FILLED then
          if tracker_age[i] = 0 then
            tracker[i] := W_FREE;
            undefine tracker_vpn[i];
            undefine tracker_ok[i];
          else
            tracker_age[i] := tracker_age[i] - 1;
          end;
        end;
      end;
      old_entry := entry_valid;
      if rsp > 0 then
        if rsp <= 2 then
          v := walker_vpn[rid];
          walker_pending[rid] := false;
          undefine walker_vpn[rid];
        else
          v := walker_old_vpn[rid];
          walker_old[rid] := false;
          undefine walker_old_vpn[rid];
        end;
        if tracker[rid] = W_WALK & tracker_vpn[rid] = v then
          if rsp != 2 then
            assert !entry_valid[v] "second way filled with one tag";
            entry_valid[v] := true;
          end;
          tracker[rid] := W_FILLED;
          tracker_ok[rid] := rsp != 2;
          tracker_age[rid] := 2;
          wake(rid, rsp != 2);
        end;
      end;

      -- stage 1 holds on a slot that a later stage still writes
      held := false;
      if !isundefined(stage[0].kind) then
        if stage[0].kind != E_RESERVE then
          held := SLOT_STALL = 1 & stage_holds_slot(stage[0].slot);
        end;
      end;
      old_state := slot_state;
      old_seq := slot_seq;

      -- fault controller stage 3 writes the tables
      if !isundefined(stage[2].kind) then
        write_back(stage[2]);
      end;

      -- stage 2 decides which slot a reservation takes
      undefine stage[2];
      if !isundefined(stage[1].kind) then
        stage[2] := stage[1];
        if stage[2].kind = E_CMD then
          stage[2].accept := stage[2].seen_state = S_FULL & stage[2].seen_seq = stage[2].seq
                             & (EPOCH_CHECK = 0 | stage[2].epoch = epoch);
        end;
        if stage[2].kind = E_RESERVE then
          found := false;
          for s: slot_t do
            if !found & stage[2].seen_free[s] then
              stage[2].slot := s;
              found := true;
            end;
          end;
          if !found then
            -- no slot, the reservation is dropped and asked again
            tile_state[stage[2].tile] := T_QUEUED;
            undefine stage[2];
          end;
        end;
      end;
      undefine stage[1];

      -- stage 1 reads the tables as they were at the start of the cycle
      if !isundefined(stage[0].kind) then
        if held then
          age := age + 1;
        else
          stage[1] := stage[0];
          if stage[1].kind = E_RESERVE then
            for s: slot_t do
              stage[1].seen_free[s] := old_state[s] = S_FREE;
            end;
          else
            stage[1].seen_state := old_state[stage[1].slot];
            stage[1].seen_seq := old_seq[stage[1].slot];
          end;
          undefine stage[0];
          age := 0;
        end;
      end;
      if isundefined(stage[0].kind) then
        e := next_event();
        if !isundefined(e.kind) & !event_in_flight(e) then
          stage[0] := e;
          if e.kind = E_CMD then
            crossing_valid := false;
            undefine crossing;
          end;
          if e.kind = E_RESERVE then
            tile_state[e.tile] := T_WAITRES;
          end;
        end;
      end;

      -- tlb lookup pipeline, result stage first
      if !isundefined(lookup[2].tile) then
        l := lookup[2];
        if l.hit then
          respond(l.tile, true);
        else
          found := false;
          for i: id_t do
            if tracker[i] = W_WALK & tracker_vpn[i] = l.vpn then
              found := true;
              tile_wait[l.tile] := true;
              tile_wait_id[l.tile] := i;
            end;
          end;
          for i: id_t do
            if !found & FILL_MATCH = 1 & tracker[i] = W_FILLED & tracker_vpn[i] = l.vpn then
              found := true;
              respond(l.tile, tracker_ok[i]);
            end;
          end;
          if !found then
            for i: id_t do
              if !found & tracker[i] = W_FREE & !walker_pending[i] then
                found := true;
                chosen := i;
              end;
            end;
            if found then
              assert !entry_valid[l.vpn] "walk of a page that the tlb holds";
              tracker[chosen] := W_WALK;
              tracker_vpn[chosen] := l.vpn;
              walker_pending[chosen] := true;
              walker_vpn[chosen] := l.vpn;
              tile_wait[l.tile] := true;
              tile_wait_id[l.tile] := chosen;
            else
              -- no free id, the tile asks again
              tile_state[l.tile] := (l.vpn = STORE_PAGE) ? T_STXLATE : T_LOAD;
            end;
          end;
        end;
      end;
      lookup[2] := lookup[1];
      if !isundefined(lookup[0].tile) then
        lookup[1] := lookup[0];
        lookup[1].hit := old_entry[lookup[0].vpn];
      else
        undefine lookup[1];
      end;
      undefine lookup[0];

      -- tiles
      for t: tile_t do
        switch tile_state[t]
        case T_WAITBANK:
          found := false;
          for b: bank_t do
            if !found & !bank_busy[b] then
              found := true;
              bank_busy[b] := true;
              tile_bank[t] := b;
              tile_state[t] := T_LOAD;
              tile_kb[t] := 0;
            end;
          end;
        case T_LOAD, T_STXLATE:
          if tile_answer[t] then
            tile_answer[t] := false;
            if tile_ok[t] then
              if tile_state[t] = T_LOAD then
                tile_state[t] := T_COMPUTE;
              else
                assert !aborted[t] "store of an aborted tile";
                tile_state[t] := T_STORING;
              end;
            else
              tile_state[t] := T_DRAIN;
            end;
            undefine tile_ok[t];
          elsif !tile_wait[t] & !tile_restore[t] & isundefined(lookup[0].tile)
                & forall k: stage_t do isundefined(lookup[k].tile) | lookup[k].tile != t endforall then
            lookup[0].tile := t;
            lookup[0].vpn := (tile_state[t] = T_LOAD) ? LOAD_PAGE : STORE_PAGE;
            undefine lookup[0].hit;
          end;
        case T_COMPUTE:
          if tile_kb[t] = KBS then
            undefine tile_kb[t];
            tile_state[t] := T_STXLATE;
          else
            tile_kb[t] := tile_kb[t] + 1;
          end;
        else
        end;
      end;
    end;
  end;
end;

invariant "a stage 1 stall ends within two cycles"
  age <= 2;

invariant "a bank has one owner"
  forall t: tile_t do forall u: tile_t do
    (t != u & !isundefined(tile_bank[t]) & !isundefined(tile_bank[u])) -> tile_bank[t] != tile_bank[u]
  endforall endforall;

invariant "a tile in a bank holds a slot"
  forall t: tile_t do
    !isundefined(tile_bank[t]) -> (!isundefined(tile_slot[t]) & slot_state[tile_slot[t]] != S_FREE
                                   & slot_tile[tile_slot[t]] = t)
  endforall;

invariant "one walk per page"
  forall i: id_t do forall j: id_t do
    (i != j & tracker[i] = W_WALK & tracker[j] = W_WALK) -> tracker_vpn[i] != tracker_vpn[j]
  endforall endforall;

liveness "every tile can finish"
  forall t: tile_t do tile_state[t] = T_DONE endforall;
