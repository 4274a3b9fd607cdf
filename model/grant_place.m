-- Pass queue room with the placement unit as built, one clock cycle a step.

const
  -- SIZE
  PASS_DEPTH    : 6;
  STAGES        : 5;     -- B, C, D, U and W
  VERDICT_DEPTH : 3;     -- the tracker's verdict queue
  PLACE_DEPTH   : 1;     -- the placement unit's verdict store
  SKID_DEPTH    : 2;
  CLOSE_LIMIT   : 3;     -- BUDGET writes of 0 and fatal errors
  CONFIG_LIMIT  : 1;     -- BUDGET writes that do not close
  OTHER_LIMIT   : 0;     -- budget returns and wake-ups sent as requests
  LOOKUP_LIMIT  : 1;
  FAIL_LIMIT    : 0;     -- lookups that fail their check and close the connection
  RETRIES       : true;  -- a request that tries a grant may leave a retry pass

  -- DESIGN SWITCH
  -- false: a pass in the skid goes ahead of an older request that is not a pass, as in
  -- release 1.2. true: it goes ahead at most once while the pass queue had room for that
  -- request in the last cycle with the room input high (room_seen, a flop).
  PICK_BOUNDED : true;
  -- false: a request other than a pass needs pass_room, as first built in release 1.3. true:
  -- while the hold is low it needs pass_room_two, so that it also leaves a place for the
  -- lookup that may take stage A in the same cycle (entry_room).
  ROOM_FOR_LOOKUP : true;

  -- CHECKS
  WAIT_CHECK     : false;
  -- A non-zero value turns one path into an invariant that must fail, to show the path is
  -- reached: 1 a marker goes round while a request waits in the skid, 2 a clear enters
  -- stage A while a request waits in the skid.
  COVER_PATH     : 0;
  WAIT_BOUND     : 3;    -- cycles the oldest request that is not a pass may wait
  LIVENESS_CHECK : true;

  ST_U : STAGES - 2;
  ST_W : STAGES - 1;

type
  kind_t : enum { K_NONE, K_CLOSE, K_CONFIG, K_OTHER, K_MARK, K_RETRY, K_LOOKUP, K_CLEAR,
                  K_DONE };
  item_t : record
    kind : kind_t;
    pass : boolean;
  end;

var
  pass_queue   : array [0..PASS_DEPTH-1] of kind_t;
  pass_count   : 0..PASS_DEPTH;
  skid         : array [0..SKID_DEPTH-1] of item_t;   -- place 0 is the older
  skid_count   : 0..SKID_DEPTH;
  stage        : array [0..STAGES-1] of kind_t;
  verdict      : array [0..VERDICT_DEPTH-1] of boolean;   -- true: a close marker
  verdicts     : 0..VERDICT_DEPTH;
  place        : array [0..PLACE_DEPTH-1] of boolean;
  placed       : 0..PLACE_DEPTH;
  walk         : 0..2;             -- 1 the walk of a marker runs, 2 its clear waits
  hold         : boolean;
  overtaken    : boolean;
  room_seen    : boolean;
  waited       : 0..WAIT_BOUND + 1;
  covered      : boolean;
  closes_sent  : 0..CLOSE_LIMIT;
  configs_sent : 0..CONFIG_LIMIT;
  others_sent  : 0..OTHER_LIMIT;
  lookups_sent : 0..LOOKUP_LIMIT;
  fails_sent   : 0..FAIL_LIMIT;

function busy_stages () : 0..STAGES;
var n : 0..STAGES;
begin
  n := 0;
  for i := 0 to STAGES - 1 do
    if stage[i] != K_NONE then n := n + 1; end;
  end;
  return n;
end;

-- Lookups or markers in stages B to U.
function ahead (k : kind_t) : 0..STAGES;
var n : 0..STAGES;
begin
  n := 0;
  for i := 0 to ST_U do
    if stage[i] = k then n := n + 1; end;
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

function skid_holds_front () : boolean;
begin
  for i := 0 to SKID_DEPTH - 1 do
    if i < skid_count then
      if skid[i].kind = K_CLOSE | skid[i].kind = K_CONFIG then return true; end;
    end;
  end;
  return false;
end;

-- The oldest request in the skid that is not a pass, SKID_DEPTH if none.
function oldest_request () : 0..SKID_DEPTH;
begin
  for i := 0 to SKID_DEPTH - 1 do
    if i < skid_count then
      if !skid[i].pass then return i; end;
    end;
  end;
  return SKID_DEPTH;
end;

-- Room for a close, a BUDGET write or a budget return to be taken into the skid.
function entry_room () : boolean;
var load : 0..PASS_DEPTH + STAGES + SKID_DEPTH;
begin
  load := pass_count + busy_stages() + skid_count;
  if ROOM_FOR_LOOKUP & !hold then
    return load + 1 < PASS_DEPTH;
  end;
  return load < PASS_DEPTH;
end;

function engine_empty () : boolean;
begin
  return pass_count = 0 & skid_count = 0 & busy_stages() = 0 & verdicts = 0 & placed = 0
         & walk = 0;
end;

procedure skid_load (k : kind_t; p : boolean);
begin
  assert skid_count < SKID_DEPTH "request skid overflow";
  skid[skid_count].kind := k;
  skid[skid_count].pass := p;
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
-- arrive: 1 a close, 2 a BUDGET write that does not close, 3 a budget return or wake-up,
-- 4 a close or BUDGET write is offered with pass_room but without the lookup's place, so
-- that neither it nor the head pass is taken into the skid.
-- enter: 1 a lookup takes stage A, 2 the waiting clear does. outcome of the request in U:
-- 1 it leaves a retry pass, 2 the lookup fails its check and closes its connection. event:
-- 1 the placement unit's head verdict leaves (a data verdict to the host, a marker to the
-- walk once the host has answered every write ahead of it), 2 the walk ends. room: the R2T
-- queue, the record queue and the write buffer have room for one more request.
ruleset arrive : 0..4; enter : 0..2; outcome : 0..2; event : 0..2; room : boolean do
rule "cycle"
  (enter = 1 -> lookups_sent < LOOKUP_LIMIT & !hold)
  & (enter = 2 -> walk = 2)
  & (!room -> skid_count > 0)
  & (outcome = 1 -> RETRIES & (stage[ST_U] = K_LOOKUP | stage[ST_U] = K_CONFIG
                               | stage[ST_U] = K_OTHER))
  & (outcome = 2 -> stage[ST_U] = K_LOOKUP & fails_sent < FAIL_LIMIT)
  & (event = 1 -> placed > 0 & (!place[0] | walk = 0))
  & (event = 2 -> walk = 1)
  & (arrive = 1 -> closes_sent < CLOSE_LIMIT) & (arrive = 2 -> configs_sent < CONFIG_LIMIT)
  & (arrive = 3 -> others_sent < OTHER_LIMIT & pass_count = 0)
  & (arrive >= 1 & arrive <= 3 -> skid_count < SKID_DEPTH & entry_room())
  & (arrive = 4 -> ROOM_FOR_LOOKUP & !hold & skid_count < SKID_DEPTH & !skid_holds_front()
                   & pass_count + busy_stages() + skid_count + 1 = PASS_DEPTH
                   & (closes_sent < CLOSE_LIMIT | configs_sent < CONFIG_LIMIT))
  & (arrive = 1 | arrive = 2 -> !skid_holds_front())
==>
var
  look       : boolean;
  busy       : 0..STAGES;
  load_room  : 0..PASS_DEPTH + STAGES + SKID_DEPTH;
  pass_ahead : 0..PASS_DEPTH + STAGES + SKID_DEPTH;
  sched_room : boolean;
  pick       : 0..SKID_DEPTH;
  oldest     : 0..SKID_DEPTH;
  moved      : boolean;
  entered    : kind_t;
  after_u    : kind_t;
  mark_room  : boolean;
  count      : 0..VERDICT_DEPTH + STAGES + 1;
  front      : boolean;
  loaded     : boolean;
  old_skid   : 0..SKID_DEPTH;
  old_passes : 0..PASS_DEPTH;
  held_front : boolean;
  new_hold   : boolean;
  take       : boolean;
  clearing   : boolean;
begin
  look := enter = 1;

  -- ROOM, FROM THE STATE AT THE START OF THE CYCLE
  busy       := busy_stages();
  load_room  := pass_count + busy + skid_count;
  pass_ahead := pass_count + busy + skid_passes();
  sched_room := room & pass_ahead < PASS_DEPTH;
  old_skid   := skid_count;
  old_passes := pass_count;
  held_front := skid_holds_front();
  oldest     := oldest_request();
  clearing   := false;
  for i := 0 to STAGES - 1 do
    if stage[i] = K_CLEAR then clearing := true; end;
  end;
  count      := verdicts + ahead(K_LOOKUP) + ahead(K_MARK);
  if look then count := count + 1; end;
  mark_room  := count + 1 <= VERDICT_DEPTH;
  new_hold   := load_room + 1 >= PASS_DEPTH | held_front | count >= VERDICT_DEPTH - 1;
  take       := placed < PLACE_DEPTH & verdicts > 0;

  -- STAGE A PICK
  -- A lookup goes first and a waiting clear blocks the skid.
  pick := SKID_DEPTH;
  if !look & walk != 2 & skid_count > 0 then
    pick := 0;
    if skid_count > 1 then
      if !skid[0].pass & skid[1].pass & !(PICK_BOUNDED & overtaken & room_seen) then
        pick := 1;
      end;
    end;
    if skid[pick].pass then
      if !room then pick := SKID_DEPTH; end;
    elsif !sched_room then
      pick := SKID_DEPTH;
    end;
  end;
  moved := pick != SKID_DEPTH;

  if PICK_BOUNDED & moved then
    if pick = 0 then
      overtaken := false;
    elsif oldest = 0 then
      overtaken := true;
    end;
  end;
  if PICK_BOUNDED then
    room_seen := sched_room | room_seen & !room;
  end;

  if !WAIT_CHECK | oldest = SKID_DEPTH | (moved & pick = oldest) then
    waited := 0;
  elsif !look & walk != 2 & !clearing & room & waited <= WAIT_BOUND then
    waited := waited + 1;
  end;

  -- PASS QUEUE
  -- The skid takes the head pass unless a close or BUDGET write takes the free place or is
  -- offered with pass_room alone.
  if pass_count > 0 & old_skid < SKID_DEPTH & arrive != 1 & arrive != 2 & arrive != 4 then
    skid_load(pass_queue[0], true);
    for i := 0 to PASS_DEPTH - 2 do pass_queue[i] := pass_queue[i + 1]; end;
    pass_count := pass_count - 1;
    pass_queue[pass_count] := K_NONE;
    loaded := true;
  else
    loaded := false;
  end;
  if stage[ST_W] = K_MARK | stage[ST_W] = K_RETRY then
    assert pass_count < PASS_DEPTH "pass queue overflow";
    pass_queue[pass_count] := stage[ST_W];
    pass_count := pass_count + 1;
  end;

  -- STAGE U
  after_u := K_DONE;
  switch stage[ST_U]
    case K_NONE:
      after_u := K_NONE;
    case K_CLOSE:
      after_u := K_MARK;
    case K_MARK:
      if mark_room then
        assert verdicts < VERDICT_DEPTH "verdict queue overflow";
        verdict[verdicts] := true;
        verdicts := verdicts + 1;
      else
        after_u := K_MARK;
        if COVER_PATH = 1 & oldest != SKID_DEPTH then covered := true; end;
      end;
    case K_LOOKUP:
      assert verdicts < VERDICT_DEPTH "verdict queue overflow";
      verdict[verdicts] := false;
      verdicts := verdicts + 1;
      if outcome = 1 then after_u := K_RETRY; end;
      if outcome = 2 then
        after_u := K_MARK;
        fails_sent := fails_sent + 1;
      end;
    case K_CONFIG, K_OTHER:
      if outcome = 1 then after_u := K_RETRY; end;
    case K_CLEAR:
      after_u := K_CLEAR;
  else
  end;

  -- PLACEMENT UNIT
  -- The head verdict leaves before the tracker's queue moves up, as the ready is a flop.
  switch event
    case 1:
      if place[0] then walk := 1; end;
      for i := 0 to PLACE_DEPTH - 1 do
        if i + 1 < placed then place[i] := place[i + 1]; end;
      end;
      placed := placed - 1;
      place[placed] := false;
    case 2:
      walk := 2;
  else
  end;
  if take then
    place[placed] := verdict[0];
    placed := placed + 1;
    for i := 0 to VERDICT_DEPTH - 2 do verdict[i] := verdict[i + 1]; end;
    verdicts := verdicts - 1;
    verdict[verdicts] := false;
  end;

  -- STAGES MOVE ON
  entered := K_NONE;
  if look then
    entered := K_LOOKUP;
    lookups_sent := lookups_sent + 1;
  elsif enter = 2 then
    entered := K_CLEAR;
    if COVER_PATH = 2 & oldest != SKID_DEPTH then covered := true; end;
    walk := 0;
  elsif moved then
    entered := skid[pick].kind;
  end;
  stage[ST_W] := after_u;
  for i := ST_U to 1 by -1 do stage[i] := stage[i - 1]; end;
  stage[0] := entered;

  -- SKID
  -- A request other than a pass arrives only with entry_room. A close or BUDGET write comes
  -- first, then a pass, then a scheduler request once no pass waits.
  if moved then skid_take(pick); end;
  front := false;
  if old_skid < SKID_DEPTH & !loaded then
    if (arrive = 1 | arrive = 2) & !held_front then
      if arrive = 1 then
        skid_load(K_CLOSE, false);
        closes_sent := closes_sent + 1;
      else
        skid_load(K_CONFIG, false);
        configs_sent := configs_sent + 1;
      end;
      front := true;
    elsif arrive = 3 & old_passes = 0 then
      skid_load(K_OTHER, false);
      others_sent := others_sent + 1;
    end;
  end;

  hold := new_hold | front;
end;
end;

-- The hold also rises for reasons that the model does not keep: the R2T port, the write
-- buffer and lookups that pass the skid's head. Only entry_room makes a higher hold let more
-- in, so the hold is raised only under ROOM_FOR_LOOKUP, and for the wait only where it
-- changes entry_room in the next cycle. The liveness check takes it anywhere, since a state
-- with fewer ways out need not empty.
rule "hold raised"
  ROOM_FOR_LOOKUP & !hold
  & (LIVENESS_CHECK | pass_count + busy_stages() + skid_count + 1 = PASS_DEPTH)
==>
begin
  hold := true;
end;

startstate
begin
  for i := 0 to PASS_DEPTH - 1 do pass_queue[i] := K_NONE; end;
  pass_count := 0;
  undefine skid;
  skid_count := 0;
  for i := 0 to STAGES - 1 do stage[i] := K_NONE; end;
  for i := 0 to VERDICT_DEPTH - 1 do verdict[i] := false; end;
  verdicts := 0;
  for i := 0 to PLACE_DEPTH - 1 do place[i] := false; end;
  placed := 0;
  walk := 0;
  hold := false;
  overtaken := false;
  room_seen := false;
  waited := 0;
  covered := false;
  closes_sent := 0;
  configs_sent := 0;
  others_sent := 0;
  lookups_sent := 0;
  fails_sent := 0;
end;

invariant "request waits within the bound"
  waited <= WAIT_BOUND;

invariant "cover: marker round behind a waiting request"
  COVER_PATH != 1 | !covered;

invariant "cover: clear ahead of a waiting request"
  COVER_PATH != 2 | !covered;

liveness "the engine empties"
  !LIVENESS_CHECK | engine_empty();
