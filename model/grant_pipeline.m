const
  -- SIZE
  CONN_COUNT   : 2;     -- connection 2 stands for every other connection, always closed
  TAG_COUNT    : 3;     -- TTAGs 0 and 1 on connection 0, TTAG 2 on connection 1
  SLOT_COUNT   : 2;
  CMD_BLOCKS   : 2;
  LIMIT_MAX    : 2;
  FAULT_LIMIT  : 1;
  CONFIG_LIMIT : 1;
  REFILL_CYCLES : 2;    -- ring read after a take until the prefetch flops hold the next head
  AGE_LIMIT    : 8;     -- cycles a request may wait for the grant pipeline
  STARVATION_CHECK : false;  -- ages and other connections' traffic, for the arbiter check
  LIVENESS_CHECK   : true;

  -- FORWARDING
  -- 0: stage contents into the grant word register, as first planned
  -- 1: every write forwarded into every younger copy, check and update in separate stages
  -- 2: as 1, and the next op takes the decisions of the op ahead from its register
  FORWARDING     : 2;
  ENTRY_FORWARD  : true;   -- command entry writes and carried entries reach younger ops
  PREFETCH_VALID : true;   -- the prefetch flops carry a valid bit cleared by a take
  HOLD_ARBITER   : true;   -- waiting requests raise h2c_hold

  -- COVER CHECKS
  -- A non-zero value turns one path into an invariant that must fail, to show the path
  -- is reached: 1 wake-up from the ring, 2 PDU one cycle behind a PDU of its connection.
  COVER_PATH : 0;

  TAG_NONE  : TAG_COUNT;
  SLOT_NONE : SLOT_COUNT;
  OTHER     : CONN_COUNT;
  STAGES    : 4;            -- the read is issued in the cycle before GW
  ST_GW : 0;
  ST_CE : 1;
  ST_GC : 2;
  ST_GU : 3;

type
  conn_t   : 0..CONN_COUNT-1;
  conn_any : 0..CONN_COUNT;
  tag_t    : 0..TAG_COUNT-1;
  tag_ref  : 0..TAG_COUNT;
  slot_t   : 0..SLOT_COUNT-1;
  slot_ref : 0..SLOT_COUNT;
  block_t  : 0..CMD_BLOCKS-1;
  bound_t  : 0..CMD_BLOCKS;
  length_t : 1..2;
  stage_t  : 0..STAGES-1;
  age_t    : 0..AGE_LIMIT;

  word_t : record
    limit      : 0..LIMIT_MAX;
    in_use     : 0..LIMIT_MAX;
    valid      : boolean;
    head       : tag_ref;
    next       : tag_ref;
    next_datao : bound_t;
    last       : block_t;
  end;

  entry_t : record
    link : tag_ref;
    tail : tag_ref;
    slot : slot_ref;
  end;

  entry_copy_t : record
    tag   : tag_ref;     -- TAG_NONE: nothing read
    entry : entry_t;
  end;

  op_kind_t : enum { OP_NONE, OP_H2C, OP_CAPSULE, OP_RECORD, OP_BUDGET, OP_WAKE };
  source_t  : enum { SRC_CAPSULE, SRC_RECORD, SRC_BUDGET, SRC_WAKE };

  op_t : record
    kind    : op_kind_t;
    conn    : conn_any;
    tag     : tag_t;       -- H2CData TTAG, or the capsule's new TTAG
    datao   : block_t;
    length  : length_t;
    correct : boolean;
    value   : 0..LIMIT_MAX;
    word    : word_t;      -- this op's copy of the grant word
    head_copy : entry_copy_t;
    next_copy : entry_copy_t;
    -- result, from the stage that computes it
    done     : boolean;
    result   : word_t;
    writes   : array [0..1] of entry_copy_t;
    took     : slot_ref;
    complete : boolean;
  end;

var
  -- ENGINE
  grant_ram : array [conn_t] of word_t;
  cmd_ram   : array [tag_t] of entry_t;
  pipe      : array [stage_t] of op_t;
  hold      : boolean;
  rr        : source_t;
  prefetch_valid : boolean;
  prefetch_slot  : slot_ref;
  refill    : 0..REFILL_CYCLES;
  posted    : array [slot_t] of slot_ref;
  posted_count : 0..SLOT_COUNT;
  waiting   : array [conn_t] of conn_t;
  wait_count : 0..CONN_COUNT;

  -- REQUESTERS
  capsule_pending : array [conn_t] of tag_ref;
  capsules_sent   : array [conn_t] of 0..2;
  records_pending : array [conn_t] of 0..LIMIT_MAX;
  placement  : array [conn_t] of array [0..LIMIT_MAX-1] of slot_ref;
  placement_count : array [conn_t] of 0..LIMIT_MAX;
  budget_pending : boolean;
  budget_conn    : conn_t;
  budget_value   : 0..LIMIT_MAX;
  configs   : 0..CONFIG_LIMIT;
  faults    : 0..FAULT_LIMIT;
  host_active : array [conn_t] of boolean;
  host_tag    : array [conn_t] of tag_t;
  host_datao  : array [conn_t] of block_t;
  host_last   : array [conn_t] of block_t;
  age : array [source_t] of array [conn_t] of age_t;
  slot_busy : array [slot_t] of boolean;
  slot_length : array [slot_t] of length_t;

  -- CHECKER: the same operations applied one at a time, in pipeline order
  seq_word  : array [conn_t] of word_t;
  seq_entry : array [tag_t] of entry_t;
  closed_ever : array [conn_t] of boolean;
  faulty_sent : array [conn_t] of boolean;

-- HELPERS

function first_tag (c : conn_t; k : 0..1) : tag_t;
begin
  if c = 1 then return TAG_COUNT - 1; else return k; end;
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

procedure waiting_pop ();
begin
  for i := 0 to CONN_COUNT - 2 do
    if i + 1 < wait_count then waiting[i] := waiting[i + 1]; end;
  end;
  wait_count := wait_count - 1;
  undefine waiting[wait_count];
end;

procedure entry_of (var copy : entry_copy_t; t : tag_ref);
begin
  undefine copy;
  copy.tag := t;
  if t != TAG_NONE then
    copy.entry := cmd_ram[t];
  end;
end;

-- THE OPERATION, ON ONE VIEW OF THE STATE
-- Used twice: on the pipeline's own view, and on the checker's sequential state.

procedure apply (var op : op_t; var w : word_t; var head_entry : entry_copy_t;
                 var next_entry : entry_copy_t; var wr : array [0..1] of entry_copy_t;
                 var took : slot_ref; var complete : boolean; take : boolean);
var t : tag_t; h : tag_t; n : tag_ref; grant_now : boolean; s : slot_t;
begin
  undefine wr;
  wr[0].tag := TAG_NONE;
  wr[1].tag := TAG_NONE;
  took := SLOT_NONE;
  complete := false;
  grant_now := false;

  switch op.kind
  case OP_H2C:
    if w.limit = 0 then
      -- closed, code 7
    elsif !w.valid | w.head != op.tag
        | op.datao != w.next_datao
        | op.datao + op.length - 1 > w.last then
      w.limit := 0;
      w.valid := false;
      undefine w.last;
    else
      w.next_datao := op.datao + op.length;
      if op.datao + op.length - 1 = w.last then
        complete := true;
        w.valid := false;
        undefine w.last;
        if w.next_datao = CMD_BLOCKS then
          h := w.head;
          n := w.next;
          w.head := n;
          if n = TAG_NONE then
            undefine w.next;
            undefine w.next_datao;
          else
            assert next_entry.tag = n "next command entry not read";
            w.next := next_entry.entry.link;
            w.next_datao := 0;
            assert head_entry.tag = h "head command entry not read";
            wr[0].tag := n;
            wr[0].entry := next_entry.entry;
            wr[0].entry.tail := head_entry.entry.tail;
          end;
        end;
        grant_now := true;
      end;
    end;

  case OP_CAPSULE:
    t := op.tag;
    if w.limit = 0 then
      -- ended at once with status 2
    elsif w.head = TAG_NONE then
      w.head := t;
      w.next := TAG_NONE;
      w.next_datao := 0;
      wr[0].tag := t;
      wr[0].entry.link := TAG_NONE;
      wr[0].entry.tail := t;
      wr[0].entry.slot := SLOT_NONE;
      grant_now := true;
    else
      h := w.head;
      assert head_entry.tag = h "head command entry not read";
      wr[0].tag := h;
      wr[0].entry := head_entry.entry;
      wr[0].entry.tail := t;
      if w.next = TAG_NONE then
        w.next := t;
        wr[0].entry.link := t;
        -- the new entry, as the capsule handler wrote it, travels with the result
        wr[1].tag := t;
        wr[1].entry.link := TAG_NONE;
        wr[1].entry.slot := SLOT_NONE;
      else
        -- the old tail's link; its entry is written whole, so it must be known
        if head_entry.entry.tail = w.next then
          assert next_entry.tag = w.next "tail command entry not read";
          wr[1].tag := w.next;
          wr[1].entry := next_entry.entry;
          wr[1].entry.link := t;
        else
          -- longer lists do not occur at this size
          error "list longer than the model holds";
        end;
      end;
    end;

  case OP_RECORD:
    assert w.in_use > 0 "budget return below zero";
    w.in_use := w.in_use - 1;
    grant_now := true;

  case OP_BUDGET:
    if op.value = 0 then
      if w.limit > 0 then
        w.limit := 0;
        w.valid := false;
        undefine w.last;
      end;
    elsif w.limit > 0 then
      w.limit := op.value;
      grant_now := true;
    end;

  case OP_WAKE:
    grant_now := true;
  end;

  -- grant issue
  if grant_now & w.limit > 0 & !w.valid & w.head != TAG_NONE & w.in_use < w.limit then
    if take then
      if prefetch_valid then
        s := prefetch_slot;
        took := s;
        w.valid := true;
        if w.next_datao + slot_length[s] > CMD_BLOCKS then
          w.last := CMD_BLOCKS - 1;
        else
          w.last := w.next_datao + slot_length[s] - 1;
        end;
        w.in_use := w.in_use + 1;
        -- the granted entry gets its slot
        if wr[0].tag = w.head then
          wr[0].entry.slot := s;
        elsif wr[1].tag = w.head then
          wr[1].entry.slot := s;
        else
          assert head_entry.tag = w.head "head command entry not read";
          if wr[0].tag = TAG_NONE then
            wr[0].tag := w.head;
            wr[0].entry := head_entry.entry;
            wr[0].entry.slot := s;
          else
            wr[1].tag := w.head;
            wr[1].entry := head_entry.entry;
            wr[1].entry.slot := s;
          end;
        end;
      else
        took := SLOT_NONE;
      end;
    end;
  end;
end;

-- The checker's copy of the operation.
procedure apply_sequential (op : op_t; took : slot_ref);
var w : word_t; he : entry_copy_t; ne : entry_copy_t; wr : array [0..1] of entry_copy_t;
    t2 : slot_ref; cp : boolean; o : op_t; c : conn_t;
begin
  if op.conn != OTHER then
    c := op.conn;
    o := op;
    w := seq_word[c];
    undefine he;
    undefine ne;
    he.tag := TAG_NONE;
    ne.tag := TAG_NONE;
    if w.head != TAG_NONE then
      he.tag := w.head;
      he.entry := seq_entry[w.head];
      if w.next != TAG_NONE then
        ne.tag := w.next;
        ne.entry := seq_entry[w.next];
      end;
    end;
    apply(o, w, he, ne, wr, t2, cp, false);
    -- grant decision taken from the pipeline, which owns the ring
    if took != SLOT_NONE then
      w.valid := true;
      if w.next_datao + slot_length[took] > CMD_BLOCKS then
        w.last := CMD_BLOCKS - 1;
      else
        w.last := w.next_datao + slot_length[took] - 1;
      end;
      w.in_use := w.in_use + 1;
      if wr[0].tag = w.head then
        wr[0].entry.slot := took;
      elsif wr[1].tag = w.head then
        wr[1].entry.slot := took;
      else
        seq_entry[w.head].slot := took;
      end;
    end;
    for k := 0 to 1 do
      if wr[k].tag != TAG_NONE then seq_entry[wr[k].tag] := wr[k].entry; end;
    end;
    seq_word[c] := w;
  end;
end;

-- START

startstate "reset"
begin
  for c : conn_t do
    undefine grant_ram[c];
    grant_ram[c].limit := 1;
    grant_ram[c].in_use := 0;
    grant_ram[c].valid := false;
    grant_ram[c].head := TAG_NONE;
    seq_word[c] := grant_ram[c];
    capsule_pending[c] := TAG_NONE;
    capsules_sent[c] := 0;
    records_pending[c] := 0;
    undefine placement[c];
    placement_count[c] := 0;
    host_active[c] := false;
    undefine host_tag[c];
    undefine host_datao[c];
    undefine host_last[c];
    closed_ever[c] := false;
    faulty_sent[c] := false;
  end;
  undefine cmd_ram;
  undefine seq_entry;
  for s : stage_t do
    undefine pipe[s];
    pipe[s].kind := OP_NONE;
  end;
  hold := false;
  rr := SRC_CAPSULE;
  prefetch_valid := false;
  prefetch_slot := SLOT_NONE;
  refill := 0;
  for s : slot_t do
    posted[s] := SLOT_NONE;
    slot_busy[s] := false;
  end;
  undefine slot_length;
  posted_count := 0;
  undefine waiting;
  wait_count := 0;
  budget_pending := false;
  undefine budget_conn;
  undefine budget_value;
  configs := 0;
  faults := 0;
  for src : source_t do for c : conn_t do age[src][c] := 0; end; end;
end;

-- ONE CYCLE

function next_source (src : source_t) : source_t;
begin
  switch src
  case SRC_CAPSULE: return SRC_RECORD;
  case SRC_RECORD:  return SRC_BUDGET;
  case SRC_BUDGET:  return SRC_WAKE;
  case SRC_WAKE:    return SRC_CAPSULE;
  end;
end;

function pending (src : source_t; c : conn_t) : boolean;
begin
  switch src
  case SRC_CAPSULE: return capsule_pending[c] != TAG_NONE;
  case SRC_RECORD:  return records_pending[c] > 0;
  case SRC_BUDGET:  return budget_pending & budget_conn = c;
  case SRC_WAKE:    return wait_count > 0 & waiting[0] = c & prefetch_valid;
  end;
end;

function any_pending () : boolean;
begin
  return exists src : source_t do exists c : conn_t do pending(src, c) end end;
end;

procedure word_snoop (var op : op_t; c : conn_t; w : word_t);
begin
  if op.kind != OP_NONE & op.conn = c then
    op.word := w;
  end;
end;

procedure entry_snoop (var op : op_t; wr : array [0..1] of entry_copy_t);
begin
  if op.kind != OP_NONE then
    for k := 0 to 1 do
      if wr[k].tag != TAG_NONE then
        if op.head_copy.tag = wr[k].tag then op.head_copy.entry := wr[k].entry; end;
        if op.next_copy.tag = wr[k].tag then op.next_copy.entry := wr[k].entry; end;
      end;
    end;
  end;
end;

-- Entries an op carries to the op behind it: those it read and those it wrote.
procedure entry_carry (var younger : op_t; older : op_t);
var tag : tag_ref;
begin
  for which := 0 to 1 do
    if which = 0 then
      tag := younger.word.head;
    elsif younger.word.head = TAG_NONE then
      tag := TAG_NONE;
    else
      tag := younger.word.next;
    end;
    if tag != TAG_NONE & (which = 0 & younger.head_copy.tag != tag | which = 1 & younger.next_copy.tag != tag) then
      for k := 0 to 1 do
        if older.writes[k].tag = tag then
          if which = 0 then younger.head_copy.tag := tag; younger.head_copy.entry := older.writes[k].entry;
          else younger.next_copy.tag := tag; younger.next_copy.entry := older.writes[k].entry; end;
        end;
      end;
      if older.head_copy.tag = tag & (which = 0 & younger.head_copy.tag != tag | which = 1 & younger.next_copy.tag != tag) then
        if which = 0 then younger.head_copy := older.head_copy; else younger.next_copy := older.head_copy; end;
      end;
      if older.next_copy.tag = tag & (which = 0 & younger.head_copy.tag != tag | which = 1 & younger.next_copy.tag != tag) then
        if which = 0 then younger.head_copy := older.next_copy; else younger.next_copy := older.next_copy; end;
      end;
    end;
  end;
end;

procedure compute (var op : op_t);
var w : word_t; he : entry_copy_t; ne : entry_copy_t; wr : array [0..1] of entry_copy_t;
    took : slot_ref; cp : boolean; c : conn_t;
begin
  if op.conn = OTHER then
    op.done := true;
    op.took := SLOT_NONE;
    op.complete := false;
    undefine op.writes;
    op.writes[0].tag := TAG_NONE;
    op.writes[1].tag := TAG_NONE;
  else
    c := op.conn;
    -- data: the view this op works on equals the sequential state
    assert op.word = seq_word[c] "grant word differs from sequential execution";
    if op.word.head != TAG_NONE then
      if op.head_copy.tag = op.word.head then
        assert op.head_copy.entry = seq_entry[op.word.head] "head command entry differs from sequential execution";
      end;
      if op.word.next != TAG_NONE & op.next_copy.tag = op.word.next then
        assert op.next_copy.entry = seq_entry[op.word.next] "next command entry differs from sequential execution";
      end;
    end;
    if op.kind = OP_H2C & op.correct & !faulty_sent[c] & !closed_ever[c] then
      assert op.word.valid & op.word.head = op.tag & op.word.next_datao = op.datao
        "correct PDU fails its check";
    end;
    w := op.word;
    he := op.head_copy;
    ne := op.next_copy;
    apply(op, w, he, ne, wr, took, cp, true);
    op.result := w;
    op.writes := wr;
    op.took := took;
    op.complete := cp;
    op.done := true;
    apply_sequential(op, took);

    -- ring and waiting connections
    if took != SLOT_NONE then
      assert !slot_busy[took] "buffer slot granted twice";
      slot_busy[took] := true;
      placement[c][placement_count[c]] := took;
      placement_count[c] := placement_count[c] + 1;
      if PREFETCH_VALID then
        prefetch_valid := false;
        prefetch_slot := SLOT_NONE;
      end;
      refill := REFILL_CYCLES;
    elsif w.limit > 0 & !w.valid & w.head != TAG_NONE & w.in_use < w.limit
          & (op.kind != OP_H2C | cp) then
      waiting_add(c);
    end;
    if w.limit = 0 & op.word.limit > 0 then
      closed_ever[c] := true;
    end;
  end;
end;

procedure write_back (op : op_t);
var c : conn_t;
begin
  if op.conn != OTHER then
    c := op.conn;
    grant_ram[c] := op.result;
    for k := 0 to 1 do
      if op.writes[k].tag != TAG_NONE then cmd_ram[op.writes[k].tag] := op.writes[k].entry; end;
    end;
    if op.complete then
      records_pending[c] := records_pending[c] + 1;
    end;
    if op.took != SLOT_NONE then
      -- the R2T leaves, the host answers it
      host_active[c] := true;
      host_tag[c] := op.result.head;
      host_datao[c] := op.result.next_datao;
      host_last[c] := op.result.last;
    end;
    if op.result.limit = 0 & host_active[c] then
      host_active[c] := false;
      undefine host_tag[c];
      undefine host_datao[c];
      undefine host_last[c];
    end;
  end;
end;

procedure new_op (var op : op_t; kind : op_kind_t; c : conn_any);
begin
  undefine op;
  op.kind := kind;
  op.conn := c;
  op.correct := false;
  op.done := false;
  if c != OTHER then
    op.word := grant_ram[c];   -- read issued this cycle, value as the register file returns it
  end;
  op.head_copy.tag := TAG_NONE;
  op.next_copy.tag := TAG_NONE;
end;

-- lookup: 0 none, 1 correct PDU, 2 faulty PDU, 3 other connection
procedure cycle (lookup : 0..3; lc : conn_t; lt : tag_t; ld : block_t; ll : length_t);
var gu : op_t; entering : op_t; to_ce : op_t; found : boolean; pick : source_t;
    c : conn_t;
begin
  gu := pipe[ST_GU];

  -- GRANT CHECK AND UPDATE
  if FORWARDING = 2 then
    -- decisions are made in GC; the op ahead hands over its result from its register
    if pipe[ST_GC].kind != OP_NONE then
      if gu.kind != OP_NONE & gu.conn = pipe[ST_GC].conn & gu.conn != OTHER then
        pipe[ST_GC].word := gu.result;
        if ENTRY_FORWARD then
          entry_snoop(pipe[ST_GC], gu.writes);
          entry_carry(pipe[ST_GC], gu);
        end;
      end;
      compute(pipe[ST_GC]);
    end;
  else
    -- update in GU on the view held there, check in GC on the view held there
    if gu.kind != OP_NONE then
      compute(gu);
    end;
    if pipe[ST_GC].kind = OP_H2C & pipe[ST_GC].conn != OTHER then
      assert pipe[ST_GC].word = seq_word[pipe[ST_GC].conn]
        "grant word seen by the check differs from sequential execution";
    end;
  end;

  -- ARBITER AND GRANT WORD READ
  undefine entering;
  entering.kind := OP_NONE;
  if lookup != 0 then
    if lookup = 3 then
      new_op(entering, OP_H2C, OTHER);
    else
      new_op(entering, OP_H2C, lc);
      entering.tag := lt;
      entering.datao := ld;
      entering.length := ll;
      entering.correct := lookup = 1;
    end;
  else
    found := false;
    pick := rr;
    for k := 0 to 3 do
      if !found then
        for cc : conn_t do
          if !found & pending(pick, cc) then
            found := true;
            c := cc;
          end;
        end;
        if !found then
          pick := next_source(pick);
        end;
      end;
    end;
    if found then
      switch pick
      case SRC_CAPSULE:
        new_op(entering, OP_CAPSULE, c);
        entering.tag := capsule_pending[c];
        capsule_pending[c] := TAG_NONE;
      case SRC_RECORD:
        new_op(entering, OP_RECORD, c);
        records_pending[c] := records_pending[c] - 1;
        -- the slot of the oldest grant in placement is released with its record
        slot_busy[placement[c][0]] := false;
        undefine slot_length[placement[c][0]];
        if placement_count[c] > 1 then placement[c][0] := placement[c][1]; end;
        placement_count[c] := placement_count[c] - 1;
        undefine placement[c][placement_count[c]];
      case SRC_BUDGET:
        new_op(entering, OP_BUDGET, c);
        entering.value := budget_value;
        budget_pending := false;
        undefine budget_conn;
        undefine budget_value;
      case SRC_WAKE:
        new_op(entering, OP_WAKE, c);
        waiting_pop();
      end;
      age[pick][c] := 0;
      rr := next_source(pick);
    end;
  end;

  -- first planned bypass: the newest stage contents of the same connection
  if FORWARDING = 0 & entering.kind != OP_NONE & entering.conn != OTHER then
    found := false;
    for s := ST_GW to ST_GU do
      if !found & pipe[s].kind != OP_NONE & pipe[s].conn = entering.conn then
        found := true;
        if pipe[s].done then
          entering.word := pipe[s].result;
        else
          entering.word := pipe[s].word;
        end;
      end;
    end;
  end;

  -- COMMAND ENTRY READ, addressed by the grant word register
  to_ce := pipe[ST_GW];
  if to_ce.kind != OP_NONE & to_ce.conn != OTHER then
    if to_ce.word.head != TAG_NONE then
      entry_of(to_ce.head_copy, to_ce.word.head);
      if to_ce.word.next != TAG_NONE then
        entry_of(to_ce.next_copy, to_ce.word.next);
      end;
    end;
  end;

  -- WRITE, AND FORWARDING OF THE WRITE INTO YOUNGER COPIES
  if gu.kind != OP_NONE then
    write_back(gu);
    if gu.conn != OTHER then
      if FORWARDING >= 1 then
        word_snoop(entering, gu.conn, gu.result);
        word_snoop(to_ce, gu.conn, gu.result);
        word_snoop(pipe[ST_CE], gu.conn, gu.result);
        if FORWARDING = 1 then
          word_snoop(pipe[ST_GC], gu.conn, gu.result);
        end;
      end;
      if ENTRY_FORWARD then
        entry_snoop(to_ce, gu.writes);
        entry_snoop(pipe[ST_CE], gu.writes);
        if to_ce.kind != OP_NONE & to_ce.conn = gu.conn then entry_carry(to_ce, gu); end;
        if pipe[ST_CE].kind != OP_NONE & pipe[ST_CE].conn = gu.conn then entry_carry(pipe[ST_CE], gu); end;
        if FORWARDING = 1 then
          entry_snoop(pipe[ST_GC], gu.writes);
          if pipe[ST_GC].kind != OP_NONE & pipe[ST_GC].conn = gu.conn then entry_carry(pipe[ST_GC], gu); end;
        end;
      end;
    end;
  end;

  -- ADVANCE
  pipe[ST_GU] := pipe[ST_GC];
  pipe[ST_GC] := pipe[ST_CE];
  pipe[ST_CE] := to_ce;
  pipe[ST_GW] := entering;

  -- waiting requests age, and raise h2c_hold
  for src : source_t do
    for cc : conn_t do
      if pending(src, cc) & STARVATION_CHECK then
        assert age[src][cc] < AGE_LIMIT "request starved by the arbiter";
        age[src][cc] := age[src][cc] + 1;
      else
        age[src][cc] := 0;
      end;
    end;
  end;
  hold := HOLD_ARBITER & any_pending();

  -- RING PREFETCH
  if refill > 0 then
    refill := refill - 1;
    if refill = 0 & posted_count > 0 then
      prefetch_slot := posted[0];
      prefetch_valid := true;
      for k := 0 to SLOT_COUNT - 2 do
        if k + 1 < posted_count then posted[k] := posted[k + 1]; end;
      end;
      posted_count := posted_count - 1;
      posted[posted_count] := SLOT_NONE;
    end;
  elsif !prefetch_valid & posted_count > 0 then
    refill := REFILL_CYCLES;
  end;
end;

-- CLOCK, WITH THE FRONT END'S CHOICE OF LOOKUP

rule "cycle, no lookup"
  true
==>
begin
  cycle(0, 0, 0, 0, 1);
end;

ruleset c : conn_t do
  rule "cycle, correct PDU"
    !hold & !budget_pending & host_active[c]
  ==>
  var t : tag_t; d : block_t;
  begin
    t := host_tag[c];
    d := host_datao[c];
    if d = host_last[c] then
      host_active[c] := false;
      undefine host_tag[c];
      undefine host_datao[c];
      undefine host_last[c];
    else
      host_datao[c] := d + 1;
    end;
    cycle(1, c, t, d, 1);
  end;
end;

-- The faulty PDU follows an op of connection 0 by one cycle, where the forwarding
-- decides its outcome. The message model covers faulty PDUs at other times.
ruleset t : 0..1; d : block_t; l : length_t do
  rule "cycle, faulty PDU"
    !hold & !budget_pending & faults < FAULT_LIMIT
    & pipe[ST_GW].kind != OP_NONE & pipe[ST_GW].conn = 0
  ==>
  begin
    faults := faults + 1;
    faulty_sent[0] := true;
    cycle(2, 0, t, d, l);
  end;
end;

rule "cycle, PDU of another connection"
  STARVATION_CHECK & !hold & !budget_pending
==>
begin
  cycle(3, 0, 0, 0, 1);
end;

-- REQUESTS, BETWEEN CYCLES

ruleset c : conn_t do
  rule "capsule arrives"
    capsule_pending[c] = TAG_NONE & (c = 0 & capsules_sent[c] < 2 | c = 1 & capsules_sent[c] < 1)
  ==>
  var t : tag_t;
  begin
    -- the capsule handler writes the new entry when it allocates the TTAG
    t := first_tag(c, capsules_sent[c]);
    undefine cmd_ram[t];
    cmd_ram[t].link := TAG_NONE;
    cmd_ram[t].slot := SLOT_NONE;
    seq_entry[t] := cmd_ram[t];
    capsule_pending[c] := t;
    capsules_sent[c] := capsules_sent[c] + 1;
  end;
end;

-- Connection 0 is closed or has its limit raised, while its ops are in flight.
ruleset value : 0..LIMIT_MAX do
  rule "budget write arrives"
    !budget_pending & configs < CONFIG_LIMIT & value != 1
    & exists s : stage_t do pipe[s].kind != OP_NONE & pipe[s].conn = 0 end
  ==>
  begin
    configs := configs + 1;
    budget_pending := true;
    budget_conn := 0;
    budget_value := value;
  end;
end;

ruleset s : slot_t; l : length_t do
  rule "post buffer"
    !slot_busy[s] & !(exists k : slot_t do k < posted_count & posted[k] = s end)
    & !(prefetch_slot = s)
  ==>
  begin
    slot_length[s] := l;
    posted[posted_count] := s;
    posted_count := posted_count + 1;
  end;
end;

-- PROPERTIES

invariant "no update lost"
  forall c : conn_t do
    (forall s : stage_t do pipe[s].kind = OP_NONE | pipe[s].conn != c end)
      -> grant_ram[c] = seq_word[c]
  end;

invariant "cached next TTAG matches the head entry"
  forall c : conn_t do
    ((forall s : stage_t do pipe[s].kind = OP_NONE end) & grant_ram[c].limit > 0 & grant_ram[c].head != TAG_NONE)
      -> grant_ram[c].next = cmd_ram[grant_ram[c].head].link
  end;

liveness "every write is granted and completed unless its connection closed"
  !LIVENESS_CHECK | ((forall s : stage_t do pipe[s].kind = OP_NONE end)
  & (forall c : conn_t do
       closed_ever[c] | (grant_ram[c].head = TAG_NONE & !grant_ram[c].valid & records_pending[c] = 0
                         & capsule_pending[c] = TAG_NONE
                         & (c = 0 & capsules_sent[c] = 2 | c = 1 & capsules_sent[c] = 1))
     end));

invariant "cover: wake-up from the ring"
  COVER_PATH != 1 | forall s : stage_t do pipe[s].kind != OP_WAKE end;

invariant "cover: PDU one cycle behind a PDU of its connection"
  COVER_PATH != 2 | !(pipe[ST_GW].kind = OP_H2C & pipe[ST_CE].kind = OP_H2C
                 & pipe[ST_GW].conn = pipe[ST_CE].conn & pipe[ST_GW].conn != OTHER);
