-- Room of the pass queue in the grant pipeline: the request skid, the pipeline stages, the
-- scheduler's pass queue and the verdict queue, one clock cycle a step.
--
-- A close (a BUDGET write of 0) leaves stage U as a marker pass. The marker comes back
-- through the skid and leaves as a verdict once the verdict queue has room, or as a pass
-- again. Other requests (budget returns, wake-ups, their retries) and lookups may leave a
-- retry pass. Lookups enter the pipeline ahead of the skid while h2c_hold, a flop, is low,
-- and each adds a verdict. The placement unit takes verdicts when it likes. The model checks
-- that no queue overflows and that every state can reach the empty engine.

const
  PASS_DEPTH    : 6;     -- places of the pass queue, as in the RTL
  STAGES        : 4;     -- pipeline stages B to U, as in the RTL
  VERDICT_DEPTH : 6;     -- places of the verdict queue, as in the RTL
  CLOSE_LIMIT   : 6;     -- closes sent
  OTHER_LIMIT   : 2;     -- other requests sent
  LOOKUP_LIMIT  : 2;     -- H2CData lookups sent

  -- DESIGN SWITCH
  -- true: a pass in the skid keeps its place in the count, enters the pipeline whatever the
  -- pass queue holds, and goes ahead of an older request that is not a pass. A request that
  -- is not a pass enters the skid only while the passes queued, the requests in the skid and
  -- in the stages leave a place, and the hold counts the skid too.
  -- false, as first built: only the entry into the pipeline checks the room, counting the
  -- passes queued and the stages, and the skid is first in, first out.
  PASS_ROOM_KEPT : true;
  -- The hold counts every request in the skid, not only its passes (with PASS_ROOM_KEPT).
  HOLD_COUNTS_SKID : true;

  SKID_DEPTH : 2;

type
  kind_t : enum { K_NONE, K_CLOSE, K_OTHER, K_MARK, K_RETRY, K_LOOKUP };
  item_t : record
    kind : kind_t;
    pass : boolean;     -- came from the pass queue
  end;

var
  pass_queue   : array [0..PASS_DEPTH-1] of kind_t;
  pass_count   : 0..PASS_DEPTH;
  skid         : array [0..SKID_DEPTH-1] of item_t;   -- place 0 is the oldest
  skid_count   : 0..SKID_DEPTH;
  stage        : array [0..STAGES-1] of item_t;       -- stage STAGES-1 is U
  verdicts     : 0..VERDICT_DEPTH;
  hold         : boolean;
  closes_sent  : 0..CLOSE_LIMIT;
  others_sent  : 0..OTHER_LIMIT;
  lookups_sent : 0..LOOKUP_LIMIT;

function count_stages (k : kind_t) : 0..STAGES;
var n : 0..STAGES;
begin
  n := 0;
  for i := 0 to STAGES - 1 do
    if (k = K_NONE & stage[i].kind != K_NONE) | (k != K_NONE & stage[i].kind = k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function skid_passes () : 0..SKID_DEPTH;
var n : 0..SKID_DEPTH;
begin
  n := 0;
  for i := 0 to SKID_DEPTH - 1 do
    if i < skid_count then
      if skid[i].pass then n := n + 1; end;
    end;
  end;
  return n;
end;

function skid_holds_close () : boolean;
begin
  for i := 0 to SKID_DEPTH - 1 do
    if i < skid_count then
      if skid[i].kind = K_CLOSE then return true; end;
    end;
  end;
  return false;
end;

procedure pass_push (k : kind_t);
begin
  assert pass_count < PASS_DEPTH "pass queue overflow";
  pass_queue[pass_count] := k;
  pass_count := pass_count + 1;
end;

procedure verdict_push ();
begin
  assert verdicts < VERDICT_DEPTH "verdict queue overflow";
  verdicts := verdicts + 1;
end;

procedure skid_load (it : item_t);
begin
  assert skid_count < SKID_DEPTH "request skid overflow";
  skid[skid_count] := it;
  skid_count := skid_count + 1;
end;

procedure skid_take (k : 0..SKID_DEPTH-1);
begin
  for i := 0 to SKID_DEPTH - 2 do
    if i >= k & i + 1 < skid_count then skid[i] := skid[i + 1]; end;
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- ONE CYCLE
-- arrive: 0 none, 1 a close, 2 another request; look: a lookup is offered; drain: the
-- placement unit takes a verdict; again: a request in U other than a close or marker leaves
-- a retry pass.
ruleset arrive : 0..2; look : boolean; drain : boolean; again : boolean do
rule "cycle"
  (arrive != 1 | closes_sent < CLOSE_LIMIT) & (arrive != 2 | others_sent < OTHER_LIMIT)
  & (look -> lookups_sent < LOOKUP_LIMIT & !hold)
  & (drain -> verdicts > 0)
==>
var
  u          : item_t;
  enter_room : 0..PASS_DEPTH + STAGES + SKID_DEPTH;
  load_room  : 0..PASS_DEPTH + STAGES + SKID_DEPTH;
  pick       : 0..SKID_DEPTH;
  entered    : item_t;
  mark_room  : boolean;
  ahead      : 0..VERDICT_DEPTH + 2 * STAGES + 1;
  old_count  : 0..SKID_DEPTH;
  loaded     : boolean;
  it         : item_t;
begin
  -- Decisions from the state at the start of the cycle.
  enter_room := pass_count + count_stages(K_NONE);
  load_room  := enter_room + skid_count;
  if PASS_ROOM_KEPT then enter_room := enter_room + skid_passes(); end;
  -- One verdict place stays free for a lookup in the cycle the hold rises.
  ahead     := verdicts + count_stages(K_LOOKUP) + count_stages(K_MARK);
  mark_room := ahead + 1 <= VERDICT_DEPTH;
  old_count := skid_count;

  -- Stage A takes the lookup, else the oldest request, or a pass ahead of an older request
  -- that is not one.
  pick := SKID_DEPTH;
  if !look & skid_count > 0 then
    pick := 0;
    if PASS_ROOM_KEPT & skid_count > 1 then
      if !skid[0].pass & skid[1].pass then pick := 1; end;
    end;
    if !(PASS_ROOM_KEPT & skid[pick].pass) & enter_room >= PASS_DEPTH then
      pick := SKID_DEPTH;
    end;
  end;

  -- Stage U.
  u := stage[STAGES - 1];
  switch u.kind
    case K_CLOSE:
      pass_push(K_MARK);
    case K_MARK:
      if mark_room then verdict_push(); else pass_push(K_MARK); end;
    case K_LOOKUP:
      verdict_push();
      if again then pass_push(K_RETRY); end;
    case K_OTHER, K_RETRY:
      if again then pass_push(K_RETRY); end;
  else
  end;

  if drain then verdicts := verdicts - 1; end;

  -- The stages move on.
  for i := STAGES - 1 to 1 by -1 do stage[i] := stage[i - 1]; end;
  entered.kind := K_NONE;
  entered.pass := false;
  if look then
    entered.kind := K_LOOKUP;
    lookups_sent := lookups_sent + 1;
  elsif pick != SKID_DEPTH then
    entered := skid[pick];
    skid_take(pick);
  end;
  stage[0] := entered;

  -- The skid takes one request while it had a free place: a close first, then a pass, then
  -- another request. A request that is not a pass may need room.
  if old_count < SKID_DEPTH then
    loaded := false;
    if arrive = 1 & !skid_holds_close() & (!PASS_ROOM_KEPT | load_room < PASS_DEPTH) then
      it.kind := K_CLOSE;
      it.pass := false;
      skid_load(it);
      closes_sent := closes_sent + 1;
      loaded := true;
    end;
    if !loaded & pass_count > 0 then
      it.kind := pass_queue[0];
      it.pass := true;
      for i := 0 to PASS_DEPTH - 2 do pass_queue[i] := pass_queue[i + 1]; end;
      pass_count := pass_count - 1;
      pass_queue[pass_count] := K_NONE;
      skid_load(it);
      loaded := true;
    end;
    if !loaded & arrive = 2 & (!PASS_ROOM_KEPT | load_room < PASS_DEPTH) then
      it.kind := K_OTHER;
      it.pass := false;
      skid_load(it);
      others_sent := others_sent + 1;
    end;
  end;

  -- The hold, registered: the pass room (with the skid when the room is kept) leaves no
  -- place for one more request, a close waits in the skid, or the verdict queue could not
  -- take the lookups and markers ahead and two more.
  if PASS_ROOM_KEPT & HOLD_COUNTS_SKID then
    hold := load_room + 1 >= PASS_DEPTH;
  elsif PASS_ROOM_KEPT then
    hold := enter_room + 1 >= PASS_DEPTH;
  else
    hold := pass_count + count_stages(K_NONE) + 1 >= PASS_DEPTH;
  end;
  hold := hold | skid_holds_close() | ahead >= VERDICT_DEPTH - 1;
end;
end;

startstate
begin
  for i := 0 to PASS_DEPTH - 1 do pass_queue[i] := K_NONE; end;
  pass_count := 0;
  undefine skid;
  skid_count := 0;
  for i := 0 to STAGES - 1 do
    stage[i].kind := K_NONE;
    stage[i].pass := false;
  end;
  verdicts := 0;
  hold := false;
  closes_sent := 0;
  others_sent := 0;
  lookups_sent := 0;
end;

liveness "the engine empties"
  pass_count = 0 & skid_count = 0 & count_stages(K_NONE) = 0 & verdicts = 0;
