-- SIZES AND FIXES
const
  NUM_PORTS   : 2;
  NUM_LINES   : 2;    -- line 0 moves to the new set
  NUM_SETS    : 2;    -- set 0 is the old set, set 1 the new one
  NUM_WAYS    : 2;
  NUM_ENTRIES : 2;
  NUM_SLOTS   : 2;    -- buffer lines granted to the slice
  OLD_SET     : 0;
  NEW_SET     : 1;
  LINE1_MOVES : false;  -- true: both lines move, so the new set can evict

  -- Each fix can be turned off to show the failure it removes.
  FIX_WALK_CANCEL  : true;   -- the walker cancels reservations in the set it walks
  FIX_FILL_MATCH   : true;   -- a FILL matches on line and port, not on line alone
  FIX_READOUT_WAIT : true;   -- FILL to a way waits for the dirty victim's readout
  FIX_VICTIM_INVAL : true;   -- the reserving write invalidates the victim's tag

type
  port_t  : 0..NUM_PORTS-1;
  line_t  : 0..NUM_LINES-1;
  set_t   : 0..NUM_SETS-1;
  way_t   : 0..NUM_WAYS-1;
  entry_t : 0..NUM_ENTRIES-1;
  slot_t  : 0..NUM_SLOTS-1;
  count_t : 0..NUM_SLOTS;

  op_t      : enum { READ, WRITE, FILL };
  status_t  : enum { OK, MISS, RETRY, FAIL };
  table_t   : enum { TABLE_OLD, TABLE_MIGRATING, TABLE_NEW };
  walk_t    : enum { WALK_IDLE, WALK_WAYS, WALK_DRAIN, WALK_DONE };
  release_t : enum { UNWALKED, WALKING, RELEASED };

  -- A line's value is tracked only as fresh (equal to its latest write) or stale.
  way_state_t : enum { INVALID, OWN, FOREIGN };
  way_rec : record
    state : way_state_t;
    line  : line_t;
    dirty : boolean;
    fresh : boolean;
  end;

  entry_kind_t : enum { FREE, RESERVED, OUTBOUND };
  out_stage_t  : enum { AWAIT_READOUT, IN_BUFFER };
  out_kind_t   : enum { KIND_WRITEBACK, KIND_MIGRATE };
  entry_rec : record
    kind   : entry_kind_t;
    line   : line_t;
    set    : set_t;
    way    : way_t;
    port   : port_t;        -- RESERVED only
    stage  : out_stage_t;   -- OUTBOUND only
    out    : out_kind_t;
    dirty  : boolean;
    fresh  : boolean;       -- data still in the way until readout
    walked : boolean;       -- taken from its set by the walker
  end;

  slot_phase_t : enum { SLOT_FREE, SLOT_HELD, SLOT_AXI, SLOT_INSTALL };
  slot_rec : record
    phase : slot_phase_t;
    out   : out_kind_t;
    line  : line_t;
    dirty : boolean;
    fresh : boolean;
    entry : entry_t;
  end;

  port_state_t : enum { PORT_IDLE, PORT_WAIT, PORT_MISSED, PORT_FILL };
  port_rec : record
    state : port_state_t;
    op    : op_t;
    line  : line_t;
    fresh : boolean;        -- line read from memory for the FILL
  end;

  req_msg : record
    valid   : boolean;
    op      : op_t;
    line    : line_t;
    set     : set_t;
    old_set : set_t;
    early   : boolean;      -- dispatched before the commit
    fresh   : boolean;      -- FILL data
  end;

  rsp_msg : record
    valid  : boolean;
    status : status_t;
    fresh  : boolean;       -- READ data
  end;

  swb_msg : record
    valid : boolean;
    line  : line_t;
    out   : out_kind_t;
    dirty : boolean;
    fresh : boolean;
  end;

  install_msg : record
    valid : boolean;
    line  : line_t;
    dirty : boolean;
    fresh : boolean;
  end;

  install_rsp_msg : record
    valid  : boolean;
    status : status_t;
  end;

  axi_msg : record
    valid : boolean;
    line  : line_t;
    fresh : boolean;
  end;

-- STATE
var
  ways      : array [set_t] of array [way_t] of way_rec;
  entries   : array [entry_t] of entry_rec;
  credits   : count_t;
  walk      : walk_t;
  walk_way  : 0..NUM_WAYS;
  old_state : release_t;
  table     : table_t;

  slots     : array [slot_t] of slot_rec;
  mem_fresh : array [line_t] of boolean;
  ports     : array [port_t] of port_rec;

  req         : array [port_t] of req_msg;
  rsp         : array [port_t] of rsp_msg;
  swb         : array [entry_t] of swb_msg;
  done        : array [entry_t] of boolean;
  install     : array [slot_t] of install_msg;
  install_rsp : array [slot_t] of install_rsp_msg;
  axi_w       : array [slot_t] of axi_msg;
  axi_b       : array [slot_t] of boolean;
  start_msg   : boolean;
  walk_done   : boolean;

-- MAPPING
function old_map(line : line_t) : set_t;
begin
  return OLD_SET;
end;

function new_map(line : line_t) : set_t;
begin
  if line = 0 | LINE1_MOVES then
    return NEW_SET;
  end;
  return OLD_SET;
end;

-- MESSAGE HELPERS
procedure clear_req(p : port_t);
begin
  undefine req[p];
  req[p].valid := false;
end;

procedure clear_rsp(p : port_t);
begin
  undefine rsp[p];
  rsp[p].valid := false;
end;

procedure respond(p : port_t; status : status_t; fresh : boolean);
begin
  if rsp[p].valid then
    error "response slot already in use";
  end;
  rsp[p].valid := true;
  rsp[p].status := status;
  if status = OK & req[p].op = READ then
    rsp[p].fresh := fresh;
  end;
end;

procedure send_req(p : port_t; op : op_t; line : line_t; fresh : boolean);
begin
  req[p].valid := true;
  req[p].op := op;
  req[p].line := line;
  req[p].old_set := old_map(line);
  req[p].early := false;
  if table = TABLE_OLD then
    req[p].set := old_map(line);
    req[p].early := true;
  elsif table = TABLE_MIGRATING then
    req[p].set := new_map(line);
  else
    req[p].set := new_map(line);
    req[p].old_set := new_map(line);
  end;
  if op = FILL then
    req[p].fresh := fresh;
  end;
end;

procedure free_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].kind := FREE;
end;

procedure free_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].phase := SLOT_FREE;
end;

procedure invalidate_way(s : set_t; w : way_t);
begin
  undefine ways[s][w];
  ways[s][w].state := INVALID;
end;

-- TABLE QUERIES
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

function line_pending(line : line_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].kind != FREE & entries[e].line = line
  end;
end;

function way_reserved(s : set_t; w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].kind = RESERVED & entries[e].set = s & entries[e].way = w
  end;
end;

-- A dirty line read out of a way still holds that way until its data is out.
function way_unread(s : set_t; w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].kind = OUTBOUND & entries[e].stage = AWAIT_READOUT
    & entries[e].set = s & entries[e].way = w
  end;
end;

function way_hit(s : set_t; w : way_t; line : line_t) : boolean;
begin
  return ways[s][w].state = OWN & ways[s][w].line = line;
end;

function set_hit(s : set_t; line : line_t) : boolean;
begin
  return exists w : way_t do way_hit(s, w, line) end;
end;

function victim_ok(s : set_t; w : way_t) : boolean;
begin
  return ways[s][w].state != FOREIGN & !way_reserved(s, w) & !way_unread(s, w);
end;

function install_ok(s : set_t; w : way_t) : boolean;
begin
  return ways[s][w].state = INVALID & !way_reserved(s, w) & !way_unread(s, w);
end;

-- SET CHOICE
-- Returns false when the request's old set is being walked (RETRY).
function lookup_set_known(p : port_t) : boolean;
begin
  return !(req[p].old_set = OLD_SET & old_state = WALKING);
end;

function lookup_set(p : port_t) : set_t;
begin
  if req[p].old_set = OLD_SET & old_state = RELEASED then
    return req[p].set;
  end;
  return req[p].old_set;
end;

-- A write makes every other copy of the line stale.
procedure write_line(line : line_t);
begin
  mem_fresh[line] := false;
  for s : slot_t do
    if slots[s].phase != SLOT_FREE & slots[s].line = line then
      slots[s].fresh := false;
    end;
  end;
  for p : port_t do
    if req[p].valid & req[p].op = FILL & req[p].line = line then
      req[p].fresh := false;
    end;
    if ports[p].state = PORT_FILL & ports[p].line = line then
      ports[p].fresh := false;
    end;
  end;
end;

-- Victim choice is free among the allowed ways, which covers every pseudo-LRU state.
function needs_victim(p : port_t) : boolean;
var s : set_t;
begin
  if req[p].op = FILL | !lookup_set_known(p) | line_pending(req[p].line) then
    return false;
  end;
  s := lookup_set(p);
  if set_hit(s, req[p].line) then
    return false;
  end;
  return exists w : way_t do victim_ok(s, w) end;
end;

-- STARTSTATE
ruleset foreign_ways : 0..NUM_WAYS do
startstate "reset"
begin
  for s : set_t do
    for w : way_t do
      invalidate_way(s, w);
    end;
  end;
  -- Another class's lines can fill the new set, so an install can find no free way.
  for w : way_t do
    if w < foreign_ways then
      ways[NEW_SET][w].state := FOREIGN;
    end;
  end;
  for e : entry_t do
    free_entry(e);
  end;
  credits := NUM_SLOTS;
  walk := WALK_IDLE;
  walk_way := 0;
  old_state := UNWALKED;
  table := TABLE_OLD;
  for s : slot_t do
    free_slot(s);
    undefine install[s];
    install[s].valid := false;
    undefine install_rsp[s];
    install_rsp[s].valid := false;
    undefine axi_w[s];
    axi_w[s].valid := false;
    axi_b[s] := false;
  end;
  for l : line_t do
    mem_fresh[l] := true;
  end;
  for p : port_t do
    undefine ports[p];
    ports[p].state := PORT_IDLE;
    clear_req(p);
    clear_rsp(p);
  end;
  for e : entry_t do
    undefine swb[e];
    swb[e].valid := false;
    done[e] := false;
  end;
  start_msg := false;
  walk_done := false;
end;
end;

-- REQUESTERS
ruleset p : port_t; l : line_t do
  rule "port issues READ"
    ports[p].state = PORT_IDLE
  ==>
  begin
    ports[p].state := PORT_WAIT;
    ports[p].op := READ;
    ports[p].line := l;
    send_req(p, READ, l, false);
  end;

  rule "port issues WRITE"
    ports[p].state = PORT_IDLE
  ==>
  begin
    ports[p].state := PORT_WAIT;
    ports[p].op := WRITE;
    ports[p].line := l;
    send_req(p, WRITE, l, false);
  end;
end;

-- The requester reads the line from memory after a MISS and sends it back as FILL.
-- A FILL answered RETRY is sent again with the data first read.
ruleset p : port_t do
  rule "port reads memory and sends FILL"
    ports[p].state = PORT_MISSED
  ==>
  begin
    ports[p].state := PORT_FILL;
    ports[p].fresh := mem_fresh[ports[p].line];
    send_req(p, FILL, ports[p].line, ports[p].fresh);
  end;

  rule "port resends FILL"
    ports[p].state = PORT_FILL & !req[p].valid & !rsp[p].valid
  ==>
  begin
    send_req(p, FILL, ports[p].line, ports[p].fresh);
  end;

  rule "port takes response"
    rsp[p].valid
  ==>
  begin
    switch ports[p].state
    case PORT_WAIT:
      switch rsp[p].status
      case OK:
        if ports[p].op = READ then
          assert rsp[p].fresh "READ OK returned a stale copy";
        end;
        undefine ports[p];
        ports[p].state := PORT_IDLE;
      case RETRY:
        undefine ports[p];
        ports[p].state := PORT_IDLE;
      case MISS:
        ports[p].state := PORT_MISSED;
      else
        error "port got an unexpected status";
      end;
    case PORT_FILL:
      switch rsp[p].status
      case OK:
        undefine ports[p];
        ports[p].state := PORT_IDLE;
      case RETRY:
        -- resent by its own rule
      else
        error "FILL got an unexpected status";
      end;
    else
      error "response to a port with nothing outstanding";
    end;
    clear_rsp(p);
  end;
end;

-- SLICE LOOKUP
ruleset p : port_t; w : way_t do
  rule "slice looks up request"
    req[p].valid & (needs_victim(p) -> victim_ok(lookup_set(p), w))
    & (!needs_victim(p) -> w = 0)
  ==>
  var s : set_t;
      l : line_t;
      found : boolean;
      fill_entry : entry_t;
      victim_line : line_t;
      victim_dirty : boolean;
      victim_fresh : boolean;
  begin
    l := req[p].line;

    if !lookup_set_known(p) then
      respond(p, RETRY, false);

    elsif req[p].op = FILL then
      found := false;
      for e : entry_t do
        if entries[e].kind = RESERVED & entries[e].line = l
           & (entries[e].port = p | !FIX_FILL_MATCH) then
          found := true;
          fill_entry := e;
        end;
      end;
      if !found then
        respond(p, OK, false);
      elsif FIX_READOUT_WAIT & way_unread(entries[fill_entry].set, entries[fill_entry].way) then
        respond(p, RETRY, false);
      else
        s := entries[fill_entry].set;
        if way_unread(s, entries[fill_entry].way) then
          -- Only reached without the readout wait: the FILL overwrites unread data.
          for e : entry_t do
            if entries[e].kind = OUTBOUND & entries[e].stage = AWAIT_READOUT
               & entries[e].set = s & entries[e].way = entries[fill_entry].way then
              entries[e].fresh := false;
            end;
          end;
        end;
        ways[s][entries[fill_entry].way].state := OWN;
        ways[s][entries[fill_entry].way].line := l;
        ways[s][entries[fill_entry].way].dirty := false;
        ways[s][entries[fill_entry].way].fresh := req[p].fresh;
        free_entry(fill_entry);
        respond(p, OK, false);
      end;

    elsif line_pending(l) then
      respond(p, RETRY, false);

    else
      s := lookup_set(p);
      found := false;
      for v : way_t do
        if way_hit(s, v, l) then
          found := true;
          if req[p].op = READ then
            respond(p, OK, ways[s][v].fresh);
          else
            write_line(l);
            ways[s][v].dirty := true;
            ways[s][v].fresh := true;
            respond(p, OK, false);
          end;
        end;
      end;

      if !found then
        if !needs_victim(p) then
          assert mem_fresh[l] "MISS while memory is stale";
          respond(p, MISS, false);
        elsif ways[s][w].state = OWN & ways[s][w].dirty & free_entries() < 2 then
          respond(p, RETRY, false);
        elsif free_entries() < 1 then
          respond(p, RETRY, false);
        else
          if ways[s][w].state = OWN then
            victim_line := ways[s][w].line;
            victim_dirty := ways[s][w].dirty;
            victim_fresh := ways[s][w].fresh;
            if victim_dirty then
              found := false;
              for e : entry_t do
                if entries[e].kind = FREE & !found then
                  found := true;
                  entries[e].kind := OUTBOUND;
                  entries[e].line := victim_line;
                  entries[e].set := s;
                  entries[e].way := w;
                  entries[e].stage := AWAIT_READOUT;
                  entries[e].out := KIND_WRITEBACK;
                  entries[e].dirty := true;
                  entries[e].fresh := victim_fresh;
                  entries[e].walked := false;
                end;
              end;
            else
              assert mem_fresh[victim_line] "clean victim dropped while memory is stale";
            end;
            if FIX_VICTIM_INVAL | victim_dirty then
              invalidate_way(s, w);
            end;
          end;
          found := false;
          for e : entry_t do
            if entries[e].kind = FREE & !found then
              found := true;
              entries[e].kind := RESERVED;
              entries[e].line := l;
              entries[e].set := s;
              entries[e].way := w;
              entries[e].port := p;
            end;
          end;
          assert mem_fresh[l] "MISS while memory is stale";
          respond(p, MISS, false);
        end;
      end;
    end;

    clear_req(p);
  end;
end;

-- VICTIM AND MIGRATION READOUT
ruleset e : entry_t do
  rule "slice reads line out to buffer"
    entries[e].kind = OUTBOUND & entries[e].stage = AWAIT_READOUT & credits > 0
  ==>
  begin
    credits := credits - 1;
    swb[e].valid := true;
    swb[e].line := entries[e].line;
    swb[e].out := entries[e].out;
    swb[e].dirty := entries[e].dirty;
    swb[e].fresh := entries[e].fresh;
    entries[e].stage := IN_BUFFER;
    undefine entries[e].fresh;
  end;

  rule "slice takes done"
    done[e]
  ==>
  begin
    if entries[e].kind != OUTBOUND | entries[e].stage != IN_BUFFER then
      error "done for an entry that has no line in the buffer";
    end;
    free_entry(e);
    credits := credits + 1;
    done[e] := false;
  end;
end;

-- BUFFER
ruleset e : entry_t do
  rule "buffer takes readout"
    swb[e].valid
  ==>
  var found : boolean;
  begin
    found := false;
    for s : slot_t do
      if slots[s].phase = SLOT_FREE & !found then
        found := true;
        slots[s].phase := SLOT_HELD;
        slots[s].out := swb[e].out;
        slots[s].line := swb[e].line;
        slots[s].dirty := swb[e].dirty;
        slots[s].fresh := swb[e].fresh;
        slots[s].entry := e;
      end;
    end;
    if !found then
      error "readout without a free buffer line";
    end;
    undefine swb[e];
    swb[e].valid := false;
  end;
end;

ruleset s : slot_t do
  rule "buffer sends AXI write"
    slots[s].phase = SLOT_HELD & slots[s].out = KIND_WRITEBACK
  ==>
  begin
    axi_w[s].valid := true;
    axi_w[s].line := slots[s].line;
    axi_w[s].fresh := slots[s].fresh;
    slots[s].phase := SLOT_AXI;
  end;

  rule "memory takes AXI write"
    axi_w[s].valid
  ==>
  begin
    mem_fresh[axi_w[s].line] := axi_w[s].fresh;
    axi_b[s] := true;
    undefine axi_w[s];
    axi_w[s].valid := false;
  end;

  rule "buffer takes B response"
    axi_b[s]
  ==>
  begin
    if slots[s].phase != SLOT_AXI then
      error "B response for a line that is not being written";
    end;
    done[slots[s].entry] := true;
    free_slot(s);
    axi_b[s] := false;
  end;

  rule "buffer sends INSTALL"
    slots[s].phase = SLOT_HELD & slots[s].out = KIND_MIGRATE
  ==>
  begin
    install[s].valid := true;
    install[s].line := slots[s].line;
    install[s].dirty := slots[s].dirty;
    install[s].fresh := slots[s].fresh;
    slots[s].phase := SLOT_INSTALL;
  end;

  rule "buffer takes INSTALL response"
    install_rsp[s].valid
  ==>
  begin
    if slots[s].phase != SLOT_INSTALL then
      error "INSTALL response for a line that was not sent";
    end;
    switch install_rsp[s].status
    case OK:
      done[slots[s].entry] := true;
      free_slot(s);
    case MISS:
      if slots[s].dirty then
        slots[s].out := KIND_WRITEBACK;
        slots[s].phase := SLOT_HELD;
      else
        assert mem_fresh[slots[s].line] "clean line dropped while memory is stale";
        done[slots[s].entry] := true;
        free_slot(s);
      end;
    else
      error "INSTALL got an unexpected status";
    end;
    undefine install_rsp[s];
    install_rsp[s].valid := false;
  end;
end;

-- An install takes an invalid, unreserved way of the new set and never evicts.
ruleset s : slot_t; w : way_t do
  rule "slice installs line"
    install[s].valid & !install_rsp[s].valid
    & install_ok(new_map(install[s].line), w)
  ==>
  var n : set_t;
  begin
    n := new_map(install[s].line);
    if set_hit(n, install[s].line) then
      error "install of a line that is already cached";
    end;
    ways[n][w].state := OWN;
    ways[n][w].line := install[s].line;
    ways[n][w].dirty := install[s].dirty;
    ways[n][w].fresh := install[s].fresh;
    install_rsp[s].valid := true;
    install_rsp[s].status := OK;
    undefine install[s];
    install[s].valid := false;
  end;
end;

ruleset s : slot_t do
  rule "slice refuses install"
    install[s].valid & !install_rsp[s].valid
    & !(exists w : way_t do install_ok(new_map(install[s].line), w) end)
  ==>
  begin
    install_rsp[s].valid := true;
    install_rsp[s].status := MISS;
    undefine install[s];
    install[s].valid := false;
  end;
end;

-- TABLE AND WALKER
rule "table commits new entry"
  table = TABLE_OLD
==>
begin
  table := TABLE_MIGRATING;
  start_msg := true;
end;

rule "slice takes walker start"
  start_msg
==>
begin
  if walk != WALK_IDLE then
    error "walker start while a walk is running";
  end;
  walk := WALK_WAYS;
  walk_way := 0;
  old_state := WALKING;
  if FIX_WALK_CANCEL then
    for e : entry_t do
      if entries[e].kind = RESERVED & entries[e].set = OLD_SET then
        free_entry(e);
      end;
    end;
  end;
  start_msg := false;
end;

rule "walker visits way"
  walk = WALK_WAYS & walk_way < NUM_WAYS
  & !(ways[OLD_SET][walk_way].state = OWN
      & new_map(ways[OLD_SET][walk_way].line) != OLD_SET
      & free_entries() = 0)
==>
var found : boolean;
begin
  if ways[OLD_SET][walk_way].state = OWN
     & new_map(ways[OLD_SET][walk_way].line) != OLD_SET then
    found := false;
    for e : entry_t do
      if entries[e].kind = FREE & !found then
        found := true;
        entries[e].kind := OUTBOUND;
        entries[e].line := ways[OLD_SET][walk_way].line;
        entries[e].set := OLD_SET;
        entries[e].way := walk_way;
        entries[e].stage := AWAIT_READOUT;
        entries[e].out := KIND_MIGRATE;
        entries[e].dirty := ways[OLD_SET][walk_way].dirty;
        entries[e].fresh := ways[OLD_SET][walk_way].fresh;
        entries[e].walked := true;
      end;
    end;
    invalidate_way(OLD_SET, walk_way);
  end;
  if walk_way = NUM_WAYS - 1 then
    walk := WALK_DRAIN;
  end;
  walk_way := walk_way + 1;
end;

-- A request dispatched under the old table must reach the slice before the release.
rule "walker releases old set"
  walk = WALK_DRAIN
  & !(exists e : entry_t do entries[e].kind = OUTBOUND & entries[e].walked end)
  & !(exists p : port_t do req[p].valid & req[p].early end)
==>
begin
  old_state := RELEASED;
  walk := WALK_DONE;
  walk_done := true;
end;

rule "table takes walk done"
  walk_done
==>
begin
  if table != TABLE_MIGRATING then
    error "walk done without a migration";
  end;
  table := TABLE_NEW;
  walk_done := false;
end;

-- PROPERTIES
function copies(line : line_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for s : set_t do
    for w : way_t do
      if way_hit(s, w, line) then
        n := n + 1;
      end;
    end;
  end;
  for e : entry_t do
    if entries[e].kind = OUTBOUND & entries[e].stage = AWAIT_READOUT
       & entries[e].line = line then
      n := n + 1;
    end;
    if swb[e].valid & swb[e].line = line then
      n := n + 1;
    end;
  end;
  for s : slot_t do
    if slots[s].phase != SLOT_FREE & slots[s].line = line
       & !(install_rsp[s].valid & install_rsp[s].status = OK) then
      n := n + 1;
    end;
  end;
  return n;
end;

function dirty_copy(line : line_t) : boolean;
begin
  return (exists s : set_t do exists w : way_t do
            way_hit(s, w, line) & ways[s][w].dirty end end)
       | (exists e : entry_t do
            (entries[e].kind = OUTBOUND & entries[e].stage = AWAIT_READOUT
             & entries[e].line = line & entries[e].dirty)
            | (swb[e].valid & swb[e].line = line & swb[e].dirty) end)
       | (exists s : slot_t do
            slots[s].phase != SLOT_FREE & slots[s].line = line & slots[s].dirty
            & !(install_rsp[s].valid & install_rsp[s].status = OK) end);
end;

invariant "a line lives in one place"
  forall l : line_t do copies(l) <= 1 end;

invariant "a cached line sits in the set its lookups use"
  forall s : set_t do forall w : way_t do
    ways[s][w].state = OWN ->
      ((old_state = UNWALKED & s = old_map(ways[s][w].line))
       | (old_state = WALKING & (s = old_map(ways[s][w].line) | s = new_map(ways[s][w].line)))
       | (old_state = RELEASED & s = new_map(ways[s][w].line)))
  end end;

invariant "every cached copy is fresh"
  forall s : set_t do forall w : way_t do
    ways[s][w].state = OWN -> ways[s][w].fresh
  end end
  & forall e : entry_t do
    (entries[e].kind = OUTBOUND & entries[e].stage = AWAIT_READOUT -> entries[e].fresh)
    & (swb[e].valid -> swb[e].fresh)
  end
  & forall s : slot_t do
    slots[s].phase != SLOT_FREE -> slots[s].fresh
  end;

invariant "memory is stale only behind a dirty copy"
  forall l : line_t do !mem_fresh[l] -> dirty_copy(l) end;

invariant "a reservation belongs to a waiting requester"
  forall e : entry_t do
    entries[e].kind = RESERVED ->
      ((ports[entries[e].port].state = PORT_MISSED
        | ports[entries[e].port].state = PORT_FILL
        | (ports[entries[e].port].state = PORT_WAIT & rsp[entries[e].port].valid))
       & ports[entries[e].port].line = entries[e].line)
  end;

function lines_out() : 0..3 * NUM_SLOTS;
var n : 0..3 * NUM_SLOTS;
begin
  n := 0;
  for e : entry_t do
    if swb[e].valid | done[e] then
      n := n + 1;
    end;
  end;
  for s : slot_t do
    if slots[s].phase != SLOT_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "buffer lines are conserved"
  credits + lines_out() = NUM_SLOTS;

liveness "the slice drains"
  (forall p : port_t do ports[p].state = PORT_IDLE end)
  & (forall e : entry_t do entries[e].kind = FREE end)
  & (forall s : slot_t do slots[s].phase = SLOT_FREE end)
  & credits = NUM_SLOTS;
