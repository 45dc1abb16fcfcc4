-- SIZES AND FIXES
const
  NUM_PORTS    : 2;
  NUM_LINES    : 2;    -- line 0 moves to the new set, line 1 keeps its set
  NUM_SETS     : 2;    -- set 0 is the old set, set 1 the new one
  NUM_WAYS     : 2;
  NUM_BEATS    : 2;    -- two beats a line, so two beats share a check row
  NUM_ENTRIES  : 2;
  OLD_SET      : 0;
  NEW_SET      : 1;
  MAX_REQUESTS : 3;    -- READ and WRITE requests in one run
  MAX_WRITES   : 2;
  MIGRATION    : false;  -- true: one commit moves line 0 during the run
  NUM_VALUES   : NUM_LINES + MAX_WRITES;

  -- Each fix can be turned off to show the failure it removes.
  FIX_FORWARD      : true;   -- row reads merge the writes of the two slots ahead
  FIX_WALK_CANCEL  : true;   -- the walker cancels reservations in the set it walks
  FIX_FILL_MASK    : true;   -- a line completes when its FILL mask is full
  FIX_VICTIM_INVAL : true;   -- the reserving write invalidates the victim's tag
  FIX_READOUT_WAIT : true;   -- FILL to a way waits for the dirty victim's readout
  FIX_FILL_MATCH   : true;   -- a FILL matches on line and port, not on line alone

type
  port_t  : 0..NUM_PORTS-1;
  line_t  : 0..NUM_LINES-1;
  set_t   : 0..NUM_SETS-1;
  way_t   : 0..NUM_WAYS-1;
  beat_t  : 0..NUM_BEATS-1;
  entry_t : 0..NUM_ENTRIES-1;
  value_t : 0..NUM_VALUES-1;   -- a line's initial value is its number, a write's is above

  -- Data is tracked per half beat so that partial strobes merge.
  word_rec : record
    low  : value_t;
    high : value_t;
  end;
  check_row : array [beat_t] of word_rec;   -- each beat's check bits, as the word they encode

  tag_rec : record
    valid : boolean;
    dirty : boolean;
    own   : boolean;   -- false: another class's line
    line  : line_t;
  end;
  tag_row : array [way_t] of tag_rec;

  entry_kind_t : enum { FREE, RESERVED, OUTBOUND };
  entry_rec : record
    kind   : entry_kind_t;
    line   : line_t;
    set    : set_t;
    way    : way_t;
    port   : port_t;                        -- RESERVED
    mask   : array [beat_t] of boolean;     -- RESERVED: FILL beats in
    fill   : array [beat_t] of word_rec;    -- RESERVED: check bits of each FILL beat
    read   : array [beat_t] of boolean;     -- OUTBOUND: beats read out
    data   : array [beat_t] of word_rec;    -- OUTBOUND: beats in the buffer
    dirty  : boolean;
    walked : boolean;
  end;

  op_t      : enum { OP_READ, OP_WRITE, OP_FILL, OP_WALK, OP_RELEASE, OP_READOUT };
  status_t  : enum { OK, MISS, RETRY, DROP, FAIL };
  strobe_t  : enum { STROBE_FULL, STROBE_LOW };
  release_t : enum { UNWALKED, WALKING, RELEASED };
  walk_t    : enum { WALK_IDLE, WALK_WAYS, WALK_DRAIN, WALK_DONE };

  stage_rec : record
    valid   : boolean;
    op      : op_t;
    port    : port_t;
    line    : line_t;
    beat    : beat_t;
    strobe  : strobe_t;
    word    : word_rec;      -- WRITE or FILL data
    old_set : set_t;
    set     : set_t;
    early   : boolean;       -- dispatched before the commit
    entry   : entry_t;       -- READOUT, or FILL taken into an entry
    walk_way : way_t;
    -- tag read, edge 4
    seen    : release_t;
    retry   : boolean;
    row_set : set_t;
    tags    : tag_row;
    -- compare, edge 5
    status  : status_t;
    way     : way_t;
    expect  : word_rec;
    tag_write : boolean;
    tag_new   : tag_row;
    data_stage : boolean;    -- reads or writes data rows
    -- data and check read, edge 6
    rdata   : word_rec;
    rcheck  : check_row;
    data_write  : boolean;
    data_new    : word_rec;
    check_write : boolean;
    check_new   : check_row;
  end;

-- STATE
var
  tags     : array [set_t] of tag_row;
  data     : array [set_t] of array [way_t] of array [beat_t] of word_rec;
  checks   : array [set_t] of array [way_t] of check_row;
  entries  : array [entry_t] of entry_rec;
  stage3   : stage_rec;
  stage4   : stage_rec;
  stage5   : stage_rec;
  stage6   : stage_rec;
  stage7   : stage_rec;

  walk      : walk_t;
  walk_way  : way_t;
  old_state : release_t;
  committed : boolean;

  mem      : array [line_t] of array [beat_t] of word_rec;
  latest   : array [line_t] of array [beat_t] of word_rec;
  requests : 0..MAX_REQUESTS;
  writes   : 0..MAX_WRITES;
  busy     : array [port_t] of array [line_t] of array [beat_t] of boolean;
  missed   : array [port_t] of array [line_t] of boolean;
  todo     : array [port_t] of array [line_t] of array [beat_t] of boolean;

-- MAPPING
function new_map(line : line_t) : set_t;
begin
  if line = 0 then
    return NEW_SET;
  end;
  return OLD_SET;
end;

-- HELPERS
procedure clear_stage(var s : stage_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure free_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].kind := FREE;
end;

function free_entries() : 0..NUM_ENTRIES;
var n : 0..NUM_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entries[e].kind = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free() : entry_t;
var f : entry_t;
begin
  f := 0;
  for e : entry_t do
    if entries[e].kind = FREE then
      f := e;
    end;
  end;
  return f;
end;

function way_reserved(s : set_t; w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].kind = RESERVED & entries[e].set = s & entries[e].way = w
  end;
end;

function way_unread(s : set_t; w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].kind = OUTBOUND & entries[e].set = s & entries[e].way = w
    & exists b : beat_t do !entries[e].read[b] end
  end;
end;

function victim_ok(s : set_t; row : tag_row; w : way_t) : boolean;
begin
  return (!row[w].valid | row[w].own) & !way_reserved(s, w) & !way_unread(s, w);
end;

function merge(old : word_rec; new : word_rec; strobe : strobe_t) : word_rec;
var m : word_rec;
begin
  m := new;
  if strobe = STROBE_LOW then
    m.high := old.high;
  end;
  return m;
end;

-- FORWARDING
-- A tag row read at edge 4 misses the writes of the two slots ahead.
function forward_tags(s : set_t; row : tag_row) : tag_row;
var r : tag_row;
begin
  r := row;
  if FIX_FORWARD then
    if stage6.valid & stage6.tag_write & stage6.row_set = s then
      r := stage6.tag_new;
    end;
    if stage5.valid & stage5.tag_write & stage5.row_set = s then
      r := stage5.tag_new;
    end;
  end;
  return r;
end;

-- Data and check rows read at edge 6 miss the writes still in stages 6 and 7.
function forward_data(s : set_t; w : way_t; b : beat_t) : word_rec;
var d : word_rec;
begin
  d := data[s][w][b];
  if FIX_FORWARD then
    if stage7.valid & stage7.data_write & stage7.row_set = s & stage7.way = w & stage7.beat = b then
      d := stage7.data_new;
    end;
    if stage6.valid & stage6.data_write & stage6.row_set = s & stage6.way = w & stage6.beat = b then
      d := stage6.data_new;
    end;
  end;
  return d;
end;

function forward_check(s : set_t; w : way_t) : check_row;
var c : check_row;
begin
  c := checks[s][w];
  if FIX_FORWARD then
    if stage7.valid & stage7.check_write & stage7.row_set = s & stage7.way = w then
      c := stage7.check_new;
    end;
    if stage6.valid & stage6.check_write & stage6.row_set = s & stage6.way = w then
      c := stage6.check_new;
    end;
  end;
  return c;
end;

-- INPUT
-- Choice 0 is an empty slot. The others are decoded here.
const
  CHOICE_READ    : 1;                                      -- port, line, beat
  CHOICE_WRITE   : CHOICE_READ + 8;                        -- port, line, beat, strobe
  CHOICE_FILL    : CHOICE_WRITE + 16;                      -- port, line, beat
  CHOICE_WALK    : CHOICE_FILL + 8;
  CHOICE_READOUT : CHOICE_WALK + 1;                        -- entry, beat
  NUM_CHOICES    : CHOICE_READOUT + 4;

type
  choice_t : 0..NUM_CHOICES-1;

function choice_port(c : choice_t) : port_t;
begin
  if c >= CHOICE_FILL then
    return (c - CHOICE_FILL) / 4;
  elsif c >= CHOICE_WRITE then
    return (c - CHOICE_WRITE) / 8;
  end;
  return (c - CHOICE_READ) / 4;
end;

function choice_line(c : choice_t) : line_t;
begin
  if c >= CHOICE_FILL then
    return ((c - CHOICE_FILL) / 2) % 2;
  elsif c >= CHOICE_WRITE then
    return ((c - CHOICE_WRITE) / 4) % 2;
  end;
  return ((c - CHOICE_READ) / 2) % 2;
end;

function choice_beat(c : choice_t) : beat_t;
begin
  if c >= CHOICE_READOUT then
    return (c - CHOICE_READOUT) % 2;
  elsif c >= CHOICE_FILL then
    return (c - CHOICE_FILL) % 2;
  elsif c >= CHOICE_WRITE then
    return ((c - CHOICE_WRITE) / 2) % 2;
  end;
  return (c - CHOICE_READ) % 2;
end;

function choice_ok(c : choice_t) : boolean;
var p : port_t;
    l : line_t;
    b : beat_t;
    e : entry_t;
begin
  if c = 0 then
    return true;
  elsif c < CHOICE_WRITE then
    p := choice_port(c);
    l := choice_line(c);
    b := choice_beat(c);
    return requests < MAX_REQUESTS & !busy[p][l][b] & !missed[p][l];
  elsif c < CHOICE_FILL then
    p := choice_port(c);
    l := choice_line(c);
    b := choice_beat(c);
    return requests < MAX_REQUESTS & writes < MAX_WRITES & !busy[p][l][b] & !missed[p][l];
  elsif c < CHOICE_WALK then
    p := choice_port(c);
    l := choice_line(c);
    b := choice_beat(c);
    return todo[p][l][b] & !busy[p][l][b];
  elsif c = CHOICE_WALK then
    return walk = WALK_WAYS | walk = WALK_DRAIN;
  end;
  e := (c - CHOICE_READOUT) / 2;
  b := choice_beat(c);
  return entries[e].kind = OUTBOUND & !entries[e].read[b]
    & !(stage3.valid & stage3.op = OP_READOUT & stage3.entry = e & stage3.beat = b)
    & !(stage4.valid & stage4.op = OP_READOUT & stage4.entry = e & stage4.beat = b)
    & !(stage5.valid & stage5.op = OP_READOUT & stage5.entry = e & stage5.beat = b)
    & !(stage6.valid & stage6.op = OP_READOUT & stage6.entry = e & stage6.beat = b)
    & !(stage7.valid & stage7.op = OP_READOUT & stage7.entry = e & stage7.beat = b);
end;

-- A walker op in flight holds the walker until it is decided.
function walker_busy() : boolean;
begin
  return (stage3.valid & (stage3.op = OP_WALK | stage3.op = OP_RELEASE))
       | (stage4.valid & (stage4.op = OP_WALK | stage4.op = OP_RELEASE))
       | (stage5.valid & (stage5.op = OP_WALK | stage5.op = OP_RELEASE));
end;

procedure load_input(c : choice_t);
var p : port_t;
    l : line_t;
    b : beat_t;
begin
  clear_stage(stage3);
  if c = 0 then
    return;
  end;
  stage3.valid := true;
  stage3.retry := false;
  stage3.tag_write := false;
  stage3.data_stage := false;
  stage3.data_write := false;
  stage3.check_write := false;
  if c >= CHOICE_READOUT then
    stage3.op := OP_READOUT;
    stage3.entry := (c - CHOICE_READOUT) / 2;
    stage3.beat := choice_beat(c);
    return;
  elsif c = CHOICE_WALK then
    if walk = WALK_WAYS then
      stage3.op := OP_WALK;
      stage3.walk_way := walk_way;
    else
      stage3.op := OP_RELEASE;
    end;
    return;
  end;
  p := choice_port(c);
  l := choice_line(c);
  b := choice_beat(c);
  stage3.port := p;
  stage3.line := l;
  stage3.beat := b;
  stage3.old_set := OLD_SET;
  stage3.early := !committed;
  if committed & old_state != RELEASED then
    stage3.set := new_map(l);
  elsif committed then
    stage3.set := new_map(l);
    stage3.old_set := new_map(l);
  else
    stage3.set := OLD_SET;
  end;
  busy[p][l][b] := true;
  if c < CHOICE_WRITE then
    stage3.op := OP_READ;
    requests := requests + 1;
  elsif c < CHOICE_FILL then
    stage3.op := OP_WRITE;
    requests := requests + 1;
    writes := writes + 1;
    if ((c - CHOICE_WRITE) % 2) = 0 then
      stage3.strobe := STROBE_FULL;
    else
      stage3.strobe := STROBE_LOW;
    end;
    stage3.word.low := NUM_LINES + writes - 1;
    stage3.word.high := NUM_LINES + writes - 1;
  else
    stage3.op := OP_FILL;
    stage3.word := mem[l][b];
    todo[p][l][b] := false;
  end;
end;

-- EDGE 4: SET CHOICE AND TAG READ
procedure tag_read();
begin
  if !stage3.valid | stage3.op = OP_READOUT then
    return;
  end;
  if stage3.op = OP_WALK | stage3.op = OP_RELEASE then
    stage3.row_set := OLD_SET;
  elsif stage3.old_set = OLD_SET & old_state = WALKING then
    stage3.retry := true;
    stage3.row_set := stage3.old_set;
  elsif stage3.old_set = OLD_SET & old_state = RELEASED then
    if stage3.early then
      error "request dispatched before the commit looked up after the release";
    end;
    stage3.row_set := stage3.set;
  else
    stage3.row_set := stage3.old_set;
  end;
  stage3.seen := old_state;
  stage3.tags := tags[stage3.row_set];
end;

-- EDGE 5: COMPARE
procedure compare_request(v : way_t);
var s : set_t;
    row : tag_row;
    hit : boolean;
    need : 0..2;
    victim : way_t;
    candidates : boolean;
    e : entry_t;
    l : line_t;
begin
  s := stage4.row_set;
  l := stage4.line;
  row := forward_tags(s, stage4.tags);

  -- A walk that started or ended after the tag read makes the row stale.
  if stage4.retry | stage4.seen != old_state then
    stage4.status := RETRY;
    return;
  end;

  if exists f : entry_t do entries[f].kind != FREE & entries[f].line = l end then
    stage4.status := RETRY;
    return;
  end;

  hit := false;
  for w : way_t do
    if row[w].valid & row[w].own & row[w].line = l then
      hit := true;
      stage4.way := w;
    end;
  end;

  if hit then
    stage4.status := OK;
    stage4.data_stage := true;
    if stage4.op = OP_READ then
      stage4.expect := latest[l][stage4.beat];
    else
      latest[l][stage4.beat] := merge(latest[l][stage4.beat], stage4.word, stage4.strobe);
      if !row[stage4.way].dirty then
        row[stage4.way].dirty := true;
        stage4.tag_write := true;
        stage4.tag_new := row;
      end;
    end;
    return;
  end;

  candidates := exists w : way_t do victim_ok(s, row, w) end;
  if !candidates then
    stage4.status := MISS;
    return;
  end;
  if victim_ok(s, row, v) then
    victim := v;
  else
    victim := 0;
    for w : way_t do
      if victim_ok(s, row, w) then
        victim := w;
      end;
    end;
  end;

  need := 1;
  if row[victim].valid & row[victim].dirty then
    need := 2;
  end;
  if free_entries() < need then
    stage4.status := RETRY;
    return;
  end;

  if row[victim].valid then
    if row[victim].dirty then
      e := first_free();
      entries[e].kind := OUTBOUND;
      entries[e].line := row[victim].line;
      entries[e].set := s;
      entries[e].way := victim;
      entries[e].dirty := true;
      entries[e].walked := false;
      for b : beat_t do
        entries[e].read[b] := false;
      end;
    else
      assert latest[row[victim].line] = mem[row[victim].line]
        "clean victim differs from memory (lost dirty bit)";
    end;
    if FIX_VICTIM_INVAL | row[victim].dirty then
      row[victim].valid := false;
      stage4.tag_write := true;
      stage4.tag_new := row;
    end;
  end;

  e := first_free();
  entries[e].kind := RESERVED;
  entries[e].line := l;
  entries[e].set := s;
  entries[e].way := victim;
  entries[e].port := stage4.port;
  for b : beat_t do
    entries[e].mask[b] := false;
  end;
  stage4.status := MISS;
end;

procedure compare_fill();
var found : boolean;
    e : entry_t;
    s : set_t;
    w : way_t;
    row : tag_row;
    done : boolean;
begin
  if stage4.retry | stage4.seen != old_state then
    stage4.status := RETRY;
    return;
  end;
  found := false;
  for f : entry_t do
    if entries[f].kind = RESERVED & entries[f].line = stage4.line
       & (entries[f].port = stage4.port | !FIX_FILL_MATCH) then
      found := true;
      e := f;
    end;
  end;
  if !found then
    stage4.status := DROP;
    return;
  end;
  s := entries[e].set;
  w := entries[e].way;
  if FIX_READOUT_WAIT & way_unread(s, w) then
    stage4.status := RETRY;
    return;
  end;

  if stage4.row_set = s then
    row := stage4.tags;
  else
    row := tags[s];
  end;
  row := forward_tags(s, row);

  stage4.status := OK;
  stage4.row_set := s;
  stage4.way := w;
  stage4.data_write := true;
  stage4.data_new := stage4.word;
  entries[e].mask[stage4.beat] := true;
  entries[e].fill[stage4.beat] := stage4.word;

  if FIX_FILL_MASK then
    done := forall b : beat_t do entries[e].mask[b] end;
  else
    done := stage4.beat = NUM_BEATS - 1;
  end;
  if done then
    row[w].valid := true;
    row[w].dirty := false;
    row[w].own := true;
    row[w].line := stage4.line;
    stage4.tag_write := true;
    stage4.tag_new := row;
    stage4.check_write := true;
    stage4.check_new := checks[s][w];
    for b : beat_t do
      if entries[e].mask[b] then
        stage4.check_new[b] := entries[e].fill[b];
      end;
    end;
    free_entry(e);
  end;
end;

procedure compare_walk();
var row : tag_row;
    w : way_t;
    e : entry_t;
begin
  w := stage4.walk_way;
  if w = 0 & old_state = UNWALKED then
    old_state := WALKING;
    if FIX_WALK_CANCEL then
      for f : entry_t do
        if entries[f].kind = RESERVED & entries[f].set = OLD_SET then
          free_entry(f);
        end;
      end;
    end;
  end;
  row := forward_tags(OLD_SET, stage4.tags);
  if row[w].valid & row[w].own & new_map(row[w].line) != OLD_SET then
    if free_entries() = 0 then
      stage4.status := RETRY;
      return;
    end;
    e := first_free();
    entries[e].kind := OUTBOUND;
    entries[e].line := row[w].line;
    entries[e].set := OLD_SET;
    entries[e].way := w;
    entries[e].dirty := row[w].dirty;
    entries[e].walked := true;
    for b : beat_t do
      entries[e].read[b] := false;
    end;
    row[w].valid := false;
    stage4.tag_write := true;
    stage4.tag_new := row;
  end;
  stage4.status := OK;
  if w = NUM_WAYS - 1 then
    walk := WALK_DRAIN;
  else
    walk_way := w + 1;
  end;
end;

procedure compare_release();
begin
  if exists e : entry_t do entries[e].kind = OUTBOUND & entries[e].walked end then
    stage4.status := RETRY;
    return;
  end;
  stage4.status := OK;
  old_state := RELEASED;
  walk := WALK_DONE;
end;

-- EDGE 6: DATA AND CHECK READ
procedure data_read();
var s : set_t;
    w : way_t;
begin
  if !stage5.valid then
    return;
  end;
  if stage5.op = OP_READOUT then
    stage5.row_set := entries[stage5.entry].set;
    stage5.way := entries[stage5.entry].way;
  elsif !stage5.data_stage then
    return;
  end;
  s := stage5.row_set;
  w := stage5.way;
  stage5.rdata := forward_data(s, w, stage5.beat);
  stage5.rcheck := forward_check(s, w);

  -- The syndrome and the response check are made here, so the read rows need not travel on.
  switch stage5.op
  case OP_READ:
    assert stage5.rcheck[stage5.beat] = stage5.rdata "check bits do not match the data read";
    assert stage5.rdata = stage5.expect "READ OK returned data other than the latest write";
  case OP_WRITE:
    if stage5.strobe = STROBE_LOW then
      assert stage5.rcheck[stage5.beat] = stage5.rdata "check bits do not match the data merged";
    end;
    stage5.data_write := true;
    stage5.data_new := merge(stage5.rdata, stage5.word, stage5.strobe);
    stage5.check_write := true;
    stage5.check_new := stage5.rcheck;
    stage5.check_new[stage5.beat] := stage5.data_new;
  case OP_READOUT:
    assert stage5.rcheck[stage5.beat] = stage5.rdata "check bits do not match the data read out";
    entries[stage5.entry].data[stage5.beat] := stage5.rdata;
  else
  end;
  undefine stage5.rdata;
  undefine stage5.rcheck;
  undefine stage5.expect;
  undefine stage5.word;
end;

-- EDGE 8: ROW WRITES AND RESPONSE
procedure finish(var st : stage_rec);
var e : entry_t;
begin
  if !st.valid then
    return;
  end;
  if st.data_write then
    data[st.row_set][st.way][st.beat] := st.data_new;
  end;
  if st.check_write then
    checks[st.row_set][st.way] := st.check_new;
  end;

  switch st.op
  case OP_READ:
    busy[st.port][st.line][st.beat] := false;
    if st.status = MISS then
      missed[st.port][st.line] := true;
      for b : beat_t do
        todo[st.port][st.line][b] := true;
      end;
    end;
  case OP_WRITE:
    busy[st.port][st.line][st.beat] := false;
    if st.status = MISS then
      missed[st.port][st.line] := true;
      for b : beat_t do
        todo[st.port][st.line][b] := true;
      end;
    end;
  case OP_FILL:
    busy[st.port][st.line][st.beat] := false;
    if st.status = RETRY then
      todo[st.port][st.line][st.beat] := true;
    elsif !(exists b : beat_t do todo[st.port][st.line][b] | busy[st.port][st.line][b] end) then
      missed[st.port][st.line] := false;
    end;
  case OP_READOUT:
    e := st.entry;
    if entries[e].kind != OUTBOUND then
      error "readout of an entry that holds no line";
    end;
    entries[e].read[st.beat] := true;
  else
  end;
end;

-- STARTSTATE
-- Line l may start in way l of the old set, absent (0), clean (1) or dirty (2).
ruleset start0 : 0..2; start1 : 0..2 do
startstate "warm"
begin
  for s : set_t do
    for w : way_t do
      undefine tags[s][w];
      tags[s][w].valid := false;
      for b : beat_t do
        data[s][w][b].low := 0;
        data[s][w][b].high := 0;
        checks[s][w][b] := data[s][w][b];
      end;
    end;
  end;
  for e : entry_t do
    free_entry(e);
  end;
  clear_stage(stage3);
  clear_stage(stage4);
  clear_stage(stage5);
  clear_stage(stage6);
  clear_stage(stage7);
  walk := WALK_IDLE;
  walk_way := 0;
  old_state := UNWALKED;
  committed := false;
  for l : line_t do
    for b : beat_t do
      mem[l][b].low := l;
      mem[l][b].high := l;
    end;
  end;
  latest := mem;
  for l : line_t do
    if (l = 0 & start0 > 0) | (l = 1 & start1 > 0) then
      tags[OLD_SET][l].valid := true;
      tags[OLD_SET][l].dirty := (l = 0 & start0 = 2) | (l = 1 & start1 = 2);
      tags[OLD_SET][l].own := true;
      tags[OLD_SET][l].line := l;
      for b : beat_t do
        data[OLD_SET][l][b] := mem[l][b];
        checks[OLD_SET][l][b] := mem[l][b];
      end;
    end;
  end;
  requests := 0;
  writes := 0;
  for p : port_t do
    for l : line_t do
      missed[p][l] := false;
      for b : beat_t do
        busy[p][l][b] := false;
        todo[p][l][b] := false;
      end;
    end;
  end;
end;
end;

-- CLOCK
ruleset c : choice_t; v : way_t do
  rule "clock"
    choice_ok(c) & !(c = CHOICE_WALK & walker_busy())
    & (v = 0 | (stage4.valid & (stage4.op = OP_READ | stage4.op = OP_WRITE)))
  ==>
  begin
    -- Reads use the rows as they stand before this edge. The input register adds
    -- only a cycle of delay, so a new request is taken straight to the tag read.
    load_input(c);
    tag_read();
    data_read();
    if stage4.valid then
      switch stage4.op
      case OP_READ, OP_WRITE:
        compare_request(v);
      case OP_FILL:
        compare_fill();
      case OP_WALK:
        compare_walk();
      case OP_RELEASE:
        compare_release();
      else
        stage4.status := OK;
      end;
    end;

    -- Tag writes land at edge 6, data and check writes at edge 8.
    finish(stage7);
    if stage5.valid & stage5.tag_write then
      tags[stage5.row_set] := stage5.tag_new;
    end;

    -- Fields that no later stage uses are dropped to keep the state small.
    stage7 := stage6;
    undefine stage7.tag_new;
    stage6 := stage5;
    stage5 := stage4;
    undefine stage5.tags;
    undefine stage5.seen;
    undefine stage5.retry;
    undefine stage5.old_set;
    undefine stage5.set;
    undefine stage5.early;
    undefine stage5.walk_way;
    if stage5.valid & stage5.op != OP_READ then
      undefine stage5.expect;
    end;
    if stage5.valid & stage5.op != OP_WRITE then
      undefine stage5.word;
    end;
    stage4 := stage3;
    clear_stage(stage3);
  end;
end;

-- ENVIRONMENT
rule "table commits new entry"
  MIGRATION & !committed
==>
begin
  committed := true;
  walk := WALK_WAYS;
  walk_way := 0;
end;

-- The buffer writes a dirty line to memory, or drops a clean one, and reports done.
ruleset e : entry_t do
  rule "buffer completes line"
    entries[e].kind = OUTBOUND & forall b : beat_t do entries[e].read[b] end
  ==>
  begin
    if entries[e].dirty then
      assert entries[e].data = latest[entries[e].line] "line written to memory is not the latest";
      mem[entries[e].line] := entries[e].data;
    else
      assert latest[entries[e].line] = mem[entries[e].line]
        "clean line dropped but differs from memory (lost dirty bit)";
    end;
    free_entry(e);
  end;
end;

-- PROPERTIES
function pipeline_empty() : boolean;
begin
  return !stage3.valid & !stage4.valid & !stage5.valid & !stage6.valid & !stage7.valid;
end;

invariant "a line is cached in one way"
  forall l : line_t do
    forall s1 : set_t do forall w1 : way_t do forall s2 : set_t do forall w2 : way_t do
      (tags[s1][w1].valid & tags[s1][w1].own & tags[s1][w1].line = l
       & tags[s2][w2].valid & tags[s2][w2].own & tags[s2][w2].line = l)
      -> (s1 = s2 & w1 = w2)
    end end end end
  end;

invariant "a cached line sits in the set its lookups use"
  forall s : set_t do forall w : way_t do
    (tags[s][w].valid & tags[s][w].own & old_state = RELEASED)
    -> s = new_map(tags[s][w].line)
  end end;

invariant "a cached line is never also in flight"
  forall s : set_t do forall w : way_t do
    (tags[s][w].valid & tags[s][w].own & pipeline_empty())
    -> !(exists e : entry_t do entries[e].kind = OUTBOUND & entries[e].line = tags[s][w].line end)
  end end;

invariant "a line that differs from memory is dirty"
  pipeline_empty() ->
  forall s : set_t do forall w : way_t do
    (tags[s][w].valid & tags[s][w].own & !tags[s][w].dirty)
    -> (forall b : beat_t do data[s][w][b] = mem[tags[s][w].line][b] end)
  end end;

invariant "a reservation belongs to a requester that will fill it"
  forall e : entry_t do
    entries[e].kind = RESERVED ->
      (missed[entries[e].port][entries[e].line]
       | (exists b : beat_t do busy[entries[e].port][entries[e].line][b] end))
  end;
