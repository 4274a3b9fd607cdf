const
  -- SIZE
  CONN_COUNT   : 2;
  CMD_COUNT    : 3;    -- writes 0 and 1 on connection 0, write 2 on connection 1
  TAG_COUNT    : 3;    -- 2 gives the empty free list configuration
  SLOT_COUNT   : 3;    -- one ring shared by both connections
  CMD_BLOCKS   : 4;    -- write length in blocks
  BUF_BLOCKS   : 2;    -- buffer length
  UNIT_BLOCKS  : 2;    -- one budget unit
  LIMIT_MAX    : 2;
  FIFO_DEPTH   : 4;    -- verdicts on their way to the host
  FAULT_LIMIT  : 1;    -- PDUs the faulty host may send
  CONFIG_LIMIT : 2;    -- budget writes
  CONFIG_CONNS : 2;    -- 1 writes BUDGET to connection 0 only
  FAULT_CONNS  : 2;    -- 1 sends faulty PDUs on connection 0 only
  RESEND_LIMIT : 0;    -- writes sent again after a record of status 2
  SKID_DEPTH   : 2;    -- request skid of the tracker
  TRACKER_QUEUES : false; -- return table and request skid

  -- DESIGN SWITCHES
  -- Every switch true is the design as decided. Each false value brings back one
  -- counterexample.
  SLOT_FREED_BY_RECORD  : true;
  CLOSE_DRAINS          : true;
  BUDGET_LEFT_SATURATES : true;
  POST_WAKES_WAITER     : true;
  REOPEN_WAITS_FOR_CLOSE : true;
  SKID_PASSES_REOPEN    : true;   -- requests behind a waiting reopen enter ahead of it
  CLEAR_AFTER_RETURNS   : true;   -- the close's last request waits for the return table
  MARKER_DROPS_RETURNS  : false;  -- the close marker empties the table entry instead
  WALK_READS_LINK_FIRST : true;

  -- COVER CHECKS
  -- A non-zero value turns one path into an invariant that must fail, to show the path
  -- is reached: 1 untagged write, 2 close with a grant cut, 3 reopen waiting for a close
  -- with a budget return of the old session still in the table.
  COVER_PATH : 0;

  TAG_NONE  : TAG_COUNT;
  SLOT_NONE : SLOT_COUNT;
  SEQ_COUNT : 4;

type
  conn_t   : 0..CONN_COUNT-1;
  cmd_t    : 0..CMD_COUNT-1;
  tag_t    : 0..TAG_COUNT-1;
  tag_ref  : 0..TAG_COUNT;
  slot_t   : 0..SLOT_COUNT-1;
  slot_ref : 0..SLOT_COUNT;
  block_t  : 0..CMD_BLOCKS-1;
  bound_t  : 0..CMD_BLOCKS;
  fill_t   : 0..BUF_BLOCKS;
  units_t  : 0..15;
  seq_t    : 0..SEQ_COUNT-1;
  count_t  : 0..CMD_COUNT;

  grant_word_t : record
    limit      : 0..LIMIT_MAX;
    in_use     : units_t;
    valid      : boolean;
    head       : tag_ref;  -- TTAG being granted, first of the write list
    next       : tag_ref;  -- TTAG after it
    next_datao : bound_t;  -- without a grant: R2TO of the head's next grant
    last       : block_t;  -- inclusive
  end;

  cmd_entry_t : record
    cccid : cmd_t;
    link  : tag_ref;       -- next in the write list or in the free list
    tail  : tag_ref;       -- head entry only
    slot  : slot_ref;      -- buffer of the current grant
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_POSTED, SLOT_GRANTED };

  slot_entry_t : record
    state : slot_state_t;
    fill  : fill_t;        -- bytes placed so far, kept by the placement unit
    -- checker only
    owner_cmd  : cmd_t;
    owner_conn : conn_t;
    owner_r2to : block_t;
    owner_r2tl : fill_t;
    owner_seq  : seq_t;
  end;

  verdict_kind_t : enum { V_DATA, V_CLOSE };

  verdict_t : record
    kind       : verdict_kind_t;
    conn       : conn_t;
    tag        : tag_ref;
    slot       : slot_ref;
    cccid      : cmd_t;
    datao      : block_t;
    length     : fill_t;
    grant_last : boolean;
    cmd_last   : boolean;
    cut        : boolean;    -- close marker: a grant was outstanding
  end;

  request_kind_t : enum { REQ_CONFIG, REQ_RETURN, REQ_CLEAR };

  request_t : record
    kind  : request_kind_t;
    conn  : conn_t;
    value : units_t;         -- BUDGET, or units returned
    stale : boolean;         -- checker only: units of a session already closed
  end;

  walk_state_t : enum { WALK_IDLE, WALK_LIST, WALK_DONE, WALK_CLEAR };

  host_state_t : enum { HOST_IDLE, HOST_SENT, HOST_RETRY, HOST_DONE, HOST_FAILED };

  host_r2t_t : record
    active : boolean;
    tag    : tag_t;
    datao  : block_t;
    last   : block_t;
  end;

var
  -- ENGINE
  grant      : array [conn_t] of grant_word_t;
  cmd_table  : array [tag_t] of cmd_entry_t;
  free_head  : tag_ref;
  free_tail  : tag_ref;
  slots      : array [slot_t] of slot_entry_t;
  posted     : array [slot_t] of slot_ref;   -- oldest first
  posted_count : 0..SLOT_COUNT;
  waiting    : array [conn_t] of conn_t;      -- connections waiting for a buffer
  wait_count : 0..CONN_COUNT;
  fifo       : array [0..FIFO_DEPTH-1] of verdict_t;
  fifo_count : 0..FIFO_DEPTH;
  returns    : array [conn_t] of units_t;     -- return table, one entry a connection
  skid       : array [0..SKID_DEPTH-1] of request_t;
  skid_count : 0..SKID_DEPTH;
  closing    : array [conn_t] of boolean;
  walk_state : array [conn_t] of walk_state_t;
  walk_tag   : array [conn_t] of tag_ref;
  walk_cut   : array [conn_t] of boolean;
  walk_slot  : array [conn_t] of slot_ref;

  -- HOST AND CONTROLLER
  host       : array [cmd_t] of host_state_t;
  host_r2t   : array [conn_t] of host_r2t_t;
  faults     : 0..FAULT_LIMIT;
  configs    : 0..CONFIG_LIMIT;
  resends    : 0..RESEND_LIMIT;

  -- CHECKER
  tag_owner    : array [tag_t] of cmd_t;
  cmd_tag      : array [cmd_t] of tag_ref;
  placed       : array [cmd_t] of array [block_t] of boolean;
  list_order   : array [conn_t] of array [0..CMD_COUNT-1] of cmd_t;
  list_count   : array [conn_t] of count_t;
  grant_seq    : array [conn_t] of seq_t;
  record_seq   : array [conn_t] of seq_t;
  closed_ever  : array [conn_t] of boolean;
  faulty_sent  : array [conn_t] of boolean;
  returns_stale : array [conn_t] of boolean;

-- HELPERS

function conn_of (i : cmd_t) : conn_t;
begin
  if i = CMD_COUNT - 1 then return 1; else return 0; end;
end;

function min (a : 0..255; b : 0..255) : 0..255;
begin
  if a < b then return a; else return b; end;
end;

function units_of (bytes : fill_t) : units_t;
begin
  return (bytes + UNIT_BLOCKS - 1) / UNIT_BLOCKS;
end;

function budget_left (c : conn_t) : units_t;
begin
  if BUDGET_LEFT_SATURATES then
    if grant[c].limit > grant[c].in_use then
      return grant[c].limit - grant[c].in_use;
    else
      return 0;
    end;
  else
    -- five-bit difference as an unguarded subtractor gives it
    return (grant[c].limit + 32 - grant[c].in_use) % 32 % 16;
  end;
end;

procedure fifo_push (v : verdict_t);
begin
  assert fifo_count < FIFO_DEPTH "verdict queue overflow";
  fifo[fifo_count] := v;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop ();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure waiting_drop (c : conn_t);
var position : 0..CONN_COUNT;
begin
  position := CONN_COUNT;
  for i := 0 to CONN_COUNT - 1 do
    if i < wait_count & waiting[i] = c then position := i; end;
  end;
  if position < CONN_COUNT then
    for i := 0 to CONN_COUNT - 2 do
      if i >= position & i + 1 < wait_count then waiting[i] := waiting[i + 1]; end;
    end;
    wait_count := wait_count - 1;
    undefine waiting[wait_count];
  end;
end;

procedure waiting_add (c : conn_t);
var found : boolean;
begin
  found := false;
  for i := 0 to CONN_COUNT - 1 do
    if i < wait_count & waiting[i] = c then found := true; end;
  end;
  if !found then
    waiting[wait_count] := c;
    wait_count := wait_count + 1;
  end;
end;

procedure free_tag (t : tag_t);
begin
  assert !isundefined(tag_owner[t]) "freeing a free TTAG";
  cmd_tag[tag_owner[t]] := TAG_NONE;
  undefine tag_owner[t];
  undefine cmd_table[t];
  cmd_table[t].link := TAG_NONE;
  if free_tail = TAG_NONE then
    free_head := t;
  else
    cmd_table[free_tail].link := t;
  end;
  free_tail := t;
end;

procedure list_pop (c : conn_t; i : cmd_t);
begin
  assert list_count[c] > 0 & list_order[c][0] = i "write left its list out of order";
  for k := 0 to CMD_COUNT - 2 do
    if k + 1 < list_count[c] then list_order[c][k] := list_order[c][k + 1]; end;
  end;
  list_count[c] := list_count[c] - 1;
  undefine list_order[c][list_count[c]];
end;

procedure record_out (c : conn_t; i : cmd_t; status : 0..3; last : boolean);
begin
  if last then
    assert host[i] = HOST_SENT "second last record for one write";
    if status = 0 then
      for b := 0 to CMD_BLOCKS - 1 do
        assert placed[i][b] "record says placed before all data is placed";
      end;
      host[i] := HOST_DONE;
    else
      host[i] := HOST_FAILED;
    end;
  end;
end;

procedure grant_record_order (c : conn_t; s : slot_t);
begin
  assert slots[s].owner_seq = record_seq[c] "records out of grant order";
  record_seq[c] := (record_seq[c] + 1) % SEQ_COUNT;
end;

procedure skid_push (r : request_t);
begin
  assert skid_count < SKID_DEPTH "request skid overflow";
  skid[skid_count] := r;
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

function config_waiting () : boolean;
begin
  for k := 0 to SKID_DEPTH - 1 do
    if k < skid_count then
      if skid[k].kind = REQ_CONFIG then return true; end;
    end;
  end;
  return false;
end;

function reopen_held (k : 0..SKID_DEPTH-1) : boolean;
begin
  return REOPEN_WAITS_FOR_CLOSE & skid[k].kind = REQ_CONFIG & skid[k].value > 0
         & closing[skid[k].conn];
end;

procedure return_units (c : conn_t; units : units_t; stale : boolean);
begin
  assert !stale "budget return of the old session after its close";
  assert grant[c].in_use >= units "budget return below zero";
  grant[c].in_use := grant[c].in_use - units;
end;

-- GRANT ISSUE

procedure try_grant (c : conn_t);
var s : slot_t; r2to : block_t; r2tl : fill_t; left : units_t; t : tag_t;
begin
  if grant[c].limit > 0 & !grant[c].valid & grant[c].head != TAG_NONE then
    left := budget_left(c);
    if left > 0 then
      if posted_count = 0 then
        waiting_add(c);
      else
        assert !closing[c] "R2T for a closing connection";
        t := grant[c].head;
        s := posted[0];
        for k := 0 to SLOT_COUNT - 2 do
          if k + 1 < posted_count then posted[k] := posted[k + 1]; end;
        end;
        posted_count := posted_count - 1;
        posted[posted_count] := SLOT_NONE;

        r2to := grant[c].next_datao;
        r2tl := min(min(CMD_BLOCKS - r2to, BUF_BLOCKS), left * UNIT_BLOCKS);
        grant[c].valid := true;
        grant[c].last := r2to + r2tl - 1;
        grant[c].in_use := grant[c].in_use + units_of(r2tl);
        cmd_table[t].slot := s;

        assert slots[s].state = SLOT_POSTED "buffer slot granted twice";
        assert grant[c].in_use <= LIMIT_MAX "budget in use beyond every limit";
        assert list_count[c] > 0 & list_order[c][0] = cmd_table[t].cccid "grant out of list order";
        slots[s].state := SLOT_GRANTED;
        slots[s].fill := 0;
        slots[s].owner_cmd := cmd_table[t].cccid;
        slots[s].owner_conn := c;
        slots[s].owner_r2to := r2to;
        slots[s].owner_r2tl := r2tl;
        slots[s].owner_seq := grant_seq[c];
        grant_seq[c] := (grant_seq[c] + 1) % SEQ_COUNT;
        if !SLOT_FREED_BY_RECORD then
          -- slot returns when the ring head passes it
          slots[s].state := SLOT_FREE;
        end;

        host_r2t[c].active := true;
        host_r2t[c].tag := t;
        host_r2t[c].datao := r2to;
        host_r2t[c].last := r2to + r2tl - 1;
      end;
    end;
  end;
end;

-- CLOSE

procedure close_conn (c : conn_t);
var marker : verdict_t;
begin
  closed_ever[c] := true;
  host_r2t[c].active := false;
  undefine host_r2t[c].tag;
  undefine host_r2t[c].datao;
  undefine host_r2t[c].last;
  waiting_drop(c);
  if CLOSE_DRAINS then
    assert !closing[c] "second close of a closing connection";
    closing[c] := true;
    undefine marker;
    marker.kind := V_CLOSE;
    marker.conn := c;
    marker.tag := grant[c].head;
    marker.cut := grant[c].valid;
    if grant[c].valid then
      marker.slot := cmd_table[grant[c].head].slot;
    end;
    fifo_push(marker);
  else
    list_count[c] := 0;
    undefine list_order[c];
  end;
  grant[c].limit := 0;
  grant[c].valid := false;
  undefine grant[c].last;
end;

-- last request of a close
procedure close_clear (c : conn_t);
begin
  assert closing[c] "close record without a close";
  assert list_count[c] = 0 "close record before every listed write ended";
  for s : slot_t do
    assert !(slots[s].state = SLOT_GRANTED & slots[s].owner_conn = c)
      "close record with a buffer slot still held";
  end;
  for i : cmd_t do
    assert conn_of(i) != c | cmd_tag[i] = TAG_NONE "close record with a TTAG still held";
  end;
  grant[c].in_use := 0;
  grant[c].valid := false;
  grant[c].head := TAG_NONE;
  undefine grant[c].next;
  undefine grant[c].next_datao;
  undefine grant[c].last;
  closing[c] := false;
  walk_state[c] := WALK_IDLE;
  if returns[c] > 0 then returns_stale[c] := true; end;
  for k := 0 to SKID_DEPTH - 1 do
    if k < skid_count then
      if skid[k].kind = REQ_RETURN & skid[k].conn = c then skid[k].stale := true; end;
    end;
  end;
end;

-- BUDGET WRITE

procedure config_enter (c : conn_t; value : units_t);
begin
  if value = 0 then
    if grant[c].limit > 0 then close_conn(c); end;
  elsif grant[c].limit = 0 then
    grant[c].limit := value;
    grant[c].in_use := 0;
    grant[c].valid := false;
    grant[c].head := TAG_NONE;
    undefine grant[c].next;
    undefine grant[c].next_datao;
    undefine grant[c].last;
  else
    grant[c].limit := value;
    try_grant(c);
  end;
end;

-- H2CDATA CHECK

procedure h2c_data (c : conn_t; t : tag_t; datao : block_t; length : fill_t; correct : boolean);
var v : verdict_t; h : tag_t; n : tag_ref;
begin
  if returns[c] > 0 then
    return_units(c, returns[c], returns_stale[c]);
    returns[c] := 0;
    returns_stale[c] := false;
  end;

  if grant[c].limit = 0 then
    -- code 7, nothing changes
  elsif !grant[c].valid | grant[c].head != t then
    assert !correct | faulty_sent[c] "correct PDU failed the TTAG check";
    close_conn(c);
  elsif datao != grant[c].next_datao then
    assert !correct | faulty_sent[c] "correct PDU failed the DATAO check";
    close_conn(c);
  elsif datao + length - 1 > grant[c].last then
    assert !correct | faulty_sent[c] "correct PDU failed the DATAL check";
    close_conn(c);
  else
    undefine v;
    v.kind := V_DATA;
    v.conn := c;
    v.tag := t;
    v.slot := cmd_table[t].slot;
    v.cccid := cmd_table[t].cccid;
    v.datao := datao;
    v.length := length;
    v.grant_last := datao + length - 1 = grant[c].last;
    v.cmd_last := v.grant_last & grant[c].last = CMD_BLOCKS - 1;
    v.cut := false;
    fifo_push(v);

    if v.grant_last then
      grant[c].valid := false;
      undefine grant[c].last;
      if v.cmd_last then
        list_pop(c, cmd_table[t].cccid);
        h := grant[c].head;
        n := grant[c].next;
        grant[c].head := n;
        if n = TAG_NONE then
          undefine grant[c].next;
          undefine grant[c].next_datao;
        else
          grant[c].next := cmd_table[n].link;
          grant[c].next_datao := 0;
          cmd_table[n].tail := cmd_table[h].tail;
        end;
        undefine cmd_table[h].tail;
      else
        grant[c].next_datao := datao + length;
      end;
      try_grant(c);
    else
      grant[c].next_datao := datao + length;
    end;
  end;
end;

-- CAPSULE

procedure capsule (i : cmd_t);
var c : conn_t; t : tag_t; h : tag_t;
begin
  c := conn_of(i);
  if free_head = TAG_NONE then
    -- forwarded untagged, the controller completes it as retryable
    host[i] := HOST_RETRY;
  else
    t := free_head;
    free_head := cmd_table[t].link;
    if free_head = TAG_NONE then free_tail := TAG_NONE; end;
    assert isundefined(tag_owner[t]) "TTAG given to two writes";
    tag_owner[t] := i;
    cmd_tag[i] := t;
    host[i] := HOST_SENT;
    undefine cmd_table[t];
    cmd_table[t].cccid := i;
    cmd_table[t].link := TAG_NONE;
    cmd_table[t].slot := SLOT_NONE;
    for b := 0 to CMD_BLOCKS - 1 do placed[i][b] := false; end;

    if grant[c].limit = 0 then
      -- ended at once with status 2, closed or closing
      record_out(c, i, 2, true);
      free_tag(t);
    else
      list_order[c][list_count[c]] := i;
      list_count[c] := list_count[c] + 1;
      if grant[c].head = TAG_NONE then
        grant[c].head := t;
        grant[c].next := TAG_NONE;
        grant[c].next_datao := 0;
        cmd_table[t].tail := t;
        try_grant(c);
      else
        h := grant[c].head;
        if grant[c].next = TAG_NONE then
          grant[c].next := t;
          cmd_table[h].link := t;
        else
          cmd_table[cmd_table[h].tail].link := t;
        end;
        cmd_table[h].tail := t;
      end;
    end;
  end;
end;

-- PLACEMENT AND RECORDS

procedure place (v : verdict_t);
var s : slot_t; c : conn_t; offset : fill_t; r2tl : fill_t;
begin
  s := v.slot;
  c := v.conn;
  assert slots[s].state = SLOT_GRANTED & slots[s].owner_cmd = v.cccid & slots[s].owner_conn = c
    "data written to a buffer its grant does not own";
  assert v.datao >= slots[s].owner_r2to & v.datao + v.length <= slots[s].owner_r2to + slots[s].owner_r2tl
    "data outside its grant";
  offset := slots[s].fill;
  assert offset = v.datao - slots[s].owner_r2to "data at the wrong buffer offset";
  for b := 0 to CMD_BLOCKS - 1 do
    if b >= v.datao & b < v.datao + v.length then
      assert !placed[v.cccid][b] "byte placed twice";
      placed[v.cccid][b] := true;
    end;
  end;
  slots[s].fill := slots[s].fill + v.length;

  if v.grant_last then
    -- gdone: record, budget return, slot and TTAG release
    r2tl := slots[s].fill;
    assert walk_state[c] = WALK_IDLE "grant record after the close records began";
    grant_record_order(c, s);

    -- the budget return waits in the table for a lookup or its own request
    if TRACKER_QUEUES then
      if returns[c] = 0 then
        returns_stale[c] := false;
      end;
      returns[c] := returns[c] + units_of(r2tl);
    else
      return_units(c, units_of(r2tl), false);
    end;
    if SLOT_FREED_BY_RECORD then
      slots[s].state := SLOT_FREE;
    end;
    record_out(c, v.cccid, 0, v.cmd_last);
    if v.cmd_last then
      free_tag(v.tag);
    end;
    if !TRACKER_QUEUES then try_grant(c); end;
  end;
end;

procedure close_marker (v : verdict_t);
var c : conn_t;
begin
  c := v.conn;
  assert walk_state[c] = WALK_IDLE "close marker during a close walk";
  if MARKER_DROPS_RETURNS then
    returns[c] := 0;
  end;
  walk_tag[c] := v.tag;
  walk_cut[c] := v.cut;
  if v.cut then walk_slot[c] := v.slot; end;
  if v.tag = TAG_NONE then
    walk_state[c] := WALK_DONE;
  else
    walk_state[c] := WALK_LIST;
  end;
end;

-- START

startstate "reset"
begin
  for c : conn_t do
    undefine grant[c];
    grant[c].limit := 1;
    grant[c].in_use := 0;
    grant[c].valid := false;
    grant[c].head := TAG_NONE;
    undefine host_r2t[c];
    host_r2t[c].active := false;
    returns[c] := 0;
    returns_stale[c] := false;
    closing[c] := false;
    walk_state[c] := WALK_IDLE;
    walk_tag[c] := TAG_NONE;
    walk_cut[c] := false;
    walk_slot[c] := SLOT_NONE;
    list_count[c] := 0;
    undefine list_order[c];
    grant_seq[c] := 0;
    record_seq[c] := 0;
    closed_ever[c] := false;
    faulty_sent[c] := false;
  end;
  undefine cmd_table;
  for t : tag_t do
    if t + 1 < TAG_COUNT then cmd_table[t].link := t + 1; else cmd_table[t].link := TAG_NONE; end;
  end;
  free_head := 0;
  free_tail := TAG_COUNT - 1;
  undefine slots;
  for s : slot_t do
    slots[s].state := SLOT_FREE;
    posted[s] := SLOT_NONE;
  end;
  posted_count := 0;
  undefine waiting;
  wait_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine skid;
  skid_count := 0;
  for i : cmd_t do
    host[i] := HOST_IDLE;
    cmd_tag[i] := TAG_NONE;
    for b : block_t do placed[i][b] := false; end;
  end;
  undefine tag_owner;
  faults := 0;
  configs := 0;
  resends := 0;
end;

-- HOST

ruleset i : cmd_t do
  rule "capsule"
    (host[i] = HOST_IDLE | host[i] = HOST_RETRY) & !config_waiting()
  ==>
  begin
    capsule(i);
  end;

  rule "capsule sent again after status 2"
    host[i] = HOST_FAILED & resends < RESEND_LIMIT & !config_waiting()
  ==>
  begin
    resends := resends + 1;
    capsule(i);
  end;
end;

ruleset c : conn_t do
  rule "correct H2CData"
    host_r2t[c].active & fifo_count < FIFO_DEPTH & !config_waiting()
  ==>
  var t : tag_t; d : block_t;
  begin
    t := host_r2t[c].tag;
    d := host_r2t[c].datao;
    if d = host_r2t[c].last then
      host_r2t[c].active := false;
      undefine host_r2t[c].tag;
      undefine host_r2t[c].datao;
      undefine host_r2t[c].last;
    else
      host_r2t[c].datao := d + 1;
    end;
    h2c_data(c, t, d, 1, true);
  end;
end;

ruleset c : conn_t; t : tag_t; d : block_t; length : 1..2 do
  rule "faulty H2CData"
    c < FAULT_CONNS & faults < FAULT_LIMIT & fifo_count < FIFO_DEPTH & !config_waiting()
  ==>
  begin
    faults := faults + 1;
    faulty_sent[c] := true;
    h2c_data(c, t, d, length, false);
  end;
end;

-- CONTROLLER

-- The stream waits while a BUDGET write is in the skid (h2c_hold).
ruleset c : conn_t; value : 0..LIMIT_MAX do
  rule "budget write"
    c < CONFIG_CONNS & configs < CONFIG_LIMIT & fifo_count < FIFO_DEPTH & !config_waiting()
    & skid_count < SKID_DEPTH
    & (TRACKER_QUEUES | !(REOPEN_WAITS_FOR_CLOSE & value > 0 & closing[c]))
  ==>
  var r : request_t;
  begin
    configs := configs + 1;
    if TRACKER_QUEUES then
      r.kind := REQ_CONFIG;
      r.conn := c;
      r.value := value;
      r.stale := false;
      skid_push(r);
    else
      config_enter(c, value);
    end;
  end;
end;

-- TRACKER REQUESTS

-- Only the oldest request enters, unless every request ahead of it is a held reopen.
ruleset k : 0..SKID_DEPTH-1 do
  rule "request enters"
    k < skid_count & !reopen_held(k)
    & (k = 0 | (SKID_PASSES_REOPEN & forall j : 0..SKID_DEPTH-1 do j >= k | reopen_held(j) end))
  ==>
  var r : request_t; c : conn_t;
  begin
    r := skid[k];
    c := r.conn;
    skid_take(k);
    switch r.kind
    case REQ_CONFIG:
      config_enter(c, r.value);
    case REQ_RETURN:
      return_units(c, r.value, r.stale);
      try_grant(c);
    case REQ_CLEAR:
      close_clear(c);
    end;
  end;
end;

ruleset c : conn_t do
  rule "budget return request"
    returns[c] > 0 & skid_count < SKID_DEPTH
  ==>
  var r : request_t;
  begin
    r.kind := REQ_RETURN;
    r.conn := c;
    r.value := returns[c];
    r.stale := returns_stale[c];
    skid_push(r);
    returns[c] := 0;
    returns_stale[c] := false;
  end;
end;

-- CLOSE WALK

ruleset c : conn_t do
  rule "close walk step"
    walk_state[c] = WALK_LIST
  ==>
  var t : tag_t; n : tag_ref; i : cmd_t;
  begin
    t := walk_tag[c];
    i := cmd_table[t].cccid;
    if WALK_READS_LINK_FIRST then
      n := cmd_table[t].link;
    end;
    if walk_cut[c] then
      -- the cut grant's record, with its buffer ID
      grant_record_order(c, walk_slot[c]);
      slots[walk_slot[c]].state := SLOT_FREE;
      walk_cut[c] := false;
      walk_slot[c] := SLOT_NONE;
    end;
    list_pop(c, i);
    record_out(c, i, 2, true);
    free_tag(t);
    if !WALK_READS_LINK_FIRST then
      n := cmd_table[t].link;
    end;
    walk_tag[c] := n;
    if n = TAG_NONE then walk_state[c] := WALK_DONE; end;
  end;

  rule "close last request"
    walk_state[c] = WALK_DONE & skid_count < SKID_DEPTH
    & (!CLEAR_AFTER_RETURNS | returns[c] = 0)
  ==>
  var r : request_t;
  begin
    if TRACKER_QUEUES then
      r.kind := REQ_CLEAR;
      r.conn := c;
      r.value := 0;
      r.stale := false;
      skid_push(r);
      walk_state[c] := WALK_CLEAR;
    else
      close_clear(c);
    end;
  end;
end;

-- POSTER

ruleset s : slot_t do
  rule "post buffer"
    slots[s].state = SLOT_FREE & posted_count < SLOT_COUNT
  ==>
  var c : conn_t;
  begin
    slots[s].state := SLOT_POSTED;
    slots[s].fill := 0;
    undefine slots[s].owner_cmd;
    undefine slots[s].owner_conn;
    undefine slots[s].owner_r2to;
    undefine slots[s].owner_r2tl;
    undefine slots[s].owner_seq;
    posted[posted_count] := s;
    posted_count := posted_count + 1;
    if POST_WAKES_WAITER & wait_count > 0 then
      c := waiting[0];
      waiting_drop(c);
      try_grant(c);
    end;
  end;
end;

-- PLACEMENT

rule "place verdict"
  fifo_count > 0
==>
var v : verdict_t;
begin
  v := fifo[0];
  fifo_pop();
  if v.kind = V_DATA then
    place(v);
  else
    close_marker(v);
  end;
end;

-- PROPERTIES

invariant "TTAG owned by at most one write"
  forall i : cmd_t do forall j : cmd_t do
    (i != j & cmd_tag[i] != TAG_NONE) -> cmd_tag[i] != cmd_tag[j]
  end end;

invariant "free TTAGs have no owner"
  forall t : tag_t do
    (free_head = t | exists u : tag_t do !isundefined(cmd_table[u].link) & isundefined(tag_owner[u]) & cmd_table[u].link = t end)
      -> isundefined(tag_owner[t])
  end;

invariant "buffer slot owned by at most one grant"
  forall c : conn_t do forall d : conn_t do
    (c != d & grant[c].valid & grant[d].valid)
      -> cmd_table[grant[c].head].slot != cmd_table[grant[d].head].slot
  end end;

invariant "cached next TTAG matches the head entry"
  forall c : conn_t do
    (grant[c].limit > 0 & grant[c].head != TAG_NONE) -> grant[c].next = cmd_table[grant[c].head].link
  end;

invariant "head entry holds the list tail"
  forall c : conn_t do
    (grant[c].limit > 0 & grant[c].head != TAG_NONE & list_count[c] > 0)
      -> cmd_table[grant[c].head].tail = cmd_tag[list_order[c][list_count[c] - 1]]
  end;

invariant "grant covers the head of the list"
  forall c : conn_t do
    (grant[c].limit > 0 & grant[c].head != TAG_NONE)
      -> (list_count[c] > 0 & cmd_table[grant[c].head].cccid = list_order[c][0])
  end;

liveness "every write ends, placed unless its connection was closed"
  fifo_count = 0 & wait_count = 0
  & (forall i : cmd_t do
       host[i] = HOST_DONE | (host[i] = HOST_FAILED & closed_ever[conn_of(i)])
     end)
  & (forall t : tag_t do isundefined(tag_owner[t]) end)
  & (forall s : slot_t do slots[s].state != SLOT_GRANTED end)
  & skid_count = 0
  & (forall c : conn_t do
       grant[c].in_use = 0 & returns[c] = 0 & !closing[c] & walk_state[c] = WALK_IDLE
     end);

invariant "cover: untagged write"
  COVER_PATH != 1 | forall i : cmd_t do host[i] != HOST_RETRY end;

invariant "cover: close with a grant cut"
  COVER_PATH != 2 | forall k : 0..FIFO_DEPTH-1 do
    k >= fifo_count | fifo[k].kind != V_CLOSE | !fifo[k].cut
  end;

invariant "cover: reopen held behind a budget return of the old session"
  COVER_PATH != 3 | !(exists c : conn_t do
    closing[c] & returns[c] > 0 & skid_count > 0 & reopen_held(0) & skid[0].conn = c
  end);
