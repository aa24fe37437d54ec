-- ----------------------------------------------------------------------------
-- cmb_messages.m
-- Reads, notifies, fills and enable changes as messages
-- ----------------------------------------------------------------------------

-- Request 0 reads lines X and Y, which lie in slices 0 and 1 and in two
-- pieces, X first. Request 1 reads X alone. The host writes X once and sends
-- its notify. Software disables the cache once, may move the window while the
-- cache is idle, and enables it again. DRAM data is a version number per
-- mapping, so a stale line shows as a version or mapping that the read may
-- not see.

const
  -- Rules this model adds to the plan (false gives the plan as written)
  SLICES_SEE_ENABLE_FIRST : true;
  NOTIFY_WHILE_DISABLED   : true;
  HOLD_SLOT_UNTIL_RETURN  : true;

  -- Sizes
  CMD_DEPTH     : 3;
  CHANNEL_DEPTH : 3;
  RETURN_DEPTH  : 2;
  ROB_SLOTS     : 2;

type
  slice_t   : 0..1;
  entry_t   : 0..1;
  req_t     : 0..1;
  line_t    : 0..1;
  map_t     : 0..1;
  ver_t     : 0..1;
  beat_t    : 0..1;
  slot_t    : 0..ROB_SLOTS-1;
  phase_t   : 0..2;
  cmd_idx_t : 0..CMD_DEPTH-1;
  chn_idx_t : 0..CHANNEL_DEPTH-1;
  ret_idx_t : 0..RETURN_DEPTH-1;

  -- Mapping times two plus version
  data_t : 0..3;

  beat_data_t : record
    failed : boolean;
    data  : data_t;
  end;

  line_data_t : array [beat_t] of beat_data_t;

  kind_t : enum { Read, Notify };

  cmd_t : record
    kind : kind_t;
    req  : req_t;
  end;

  line_msg_t : record
    kind : kind_t;
    req  : req_t;
    slot : slot_t;
  end;

  ret_msg_t : record
    slot : slot_t;
    line : line_data_t;
  end;

  reader_t : record
    req  : req_t;
    slot : slot_t;
  end;

  entry_state_t : enum { Free, Waiting };

  entry_rec_t : record
    state   : entry_state_t;
    stale   : boolean;
    queued  : boolean;
    count   : 0..2;
    readers : array [0..1] of reader_t;
    beats   : 0..2;
    fill    : line_data_t;
  end;

  slice_rec_t : record
    phase   : phase_t;
    valid   : boolean;
    line    : line_data_t;
    entry   : array [entry_t] of entry_rec_t;
    count   : 0..CHANNEL_DEPTH;
    channel : array [chn_idx_t] of line_msg_t;
    rcount  : 0..RETURN_DEPTH;
    ret     : array [ret_idx_t] of ret_msg_t;
  end;

  noc_rec_t : record
    busy  : boolean;
    map   : map_t;
    beats : 0..2;
  end;

  req_state_t : enum { Idle, Queued, Split, Done };
  status_t    : enum { Success, Unsupported, Abort };

  req_rec_t : record
    state        : req_state_t;
    after_notify : boolean;
    map          : map_t;
    slot         : array [line_t] of slot_t;
    piece        : 0..2;
    status       : status_t;
  end;

  slot_state_t : enum { SlotFree, SlotWaiting, SlotPresent, SlotSent };

  slot_rec_t : record
    state   : slot_state_t;
    owner   : req_t;
    discard : boolean;
    line    : line_data_t;
  end;

var
  -- Host and software
  req            : array [req_t] of req_rec_t;
  written        : boolean;
  write_map      : map_t;
  notify_pending : boolean;
  notified       : boolean;
  sw_phase       : phase_t;
  moved          : boolean;

  -- Registers and DRAM
  window_map     : map_t;
  dram_x         : array [map_t] of ver_t;

  -- Command FIFO and splitter
  cmd_count      : 0..CMD_DEPTH;
  cmd            : array [cmd_idx_t] of cmd_t;
  split_phase    : phase_t;

  -- Slices and NoC
  slice          : array [slice_t] of slice_rec_t;
  noc            : array [slice_t] of array [entry_t] of noc_rec_t;

  -- Reorder buffer
  rob            : array [slot_t] of slot_rec_t;
  rob_head       : slot_t;
  rob_used       : 0..ROB_SLOTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function lines_of(r : req_t) : 1..2;
begin
  if r = 0 then return 2; else return 1; endif;
end;

function enabled_phase(p : phase_t) : boolean;
begin
  return p != 1;
end;

-- Data that the NoC returns for the slice's line under a mapping
function map_of(d : data_t) : map_t;
begin
  return d / 2;
end;

function ver_of(d : data_t) : ver_t;
begin
  return d % 2;
end;

function dram_data(s : slice_t; m : map_t) : data_t;
begin
  if s = 0 then return 2 * m + dram_x[m]; else return 2 * m; endif;
end;

-- Cache idle as STATUS.IDLE reports it
function cache_idle() : boolean;
begin
  return sw_phase = 1 & split_phase = 1
       & (forall s : slice_t do
            slice[s].phase = 1 & slice[s].count = 0 & slice[s].rcount = 0
            & (forall e : entry_t do slice[s].entry[e].state = Free end)
            & (forall e : entry_t do !noc[s][e].busy end)
          end)
       & rob_used = 0
       & (forall r : req_t do req[r].state != Split end);
end;

function all_done() : boolean;
begin
  return sw_phase = 2 & !notify_pending & written & cmd_count = 0
       & (forall r : req_t do req[r].state = Done end)
       & rob_used = 0
       & (forall s : slice_t do
            slice[s].count = 0 & slice[s].rcount = 0
            & (forall e : entry_t do slice[s].entry[e].state = Free end)
          end);
end;

procedure push_cmd(k : kind_t; r : req_t);
begin
  cmd[cmd_count].kind := k;
  cmd[cmd_count].req := r;
  cmd_count := cmd_count + 1;
end;

procedure pop_cmd();
begin
  for i : cmd_idx_t do
    if i < CMD_DEPTH - 1 then
      cmd[i] := cmd[i + 1];
    endif;
  end;
  undefine cmd[CMD_DEPTH - 1];
  cmd_count := cmd_count - 1;
end;

procedure push_line(s : slice_t; k : kind_t; r : req_t; sl : slot_t);
begin
  assert slice[s].count < CHANNEL_DEPTH "slice channel overflow";
  alias c : slice[s].channel[slice[s].count] do
    c.kind := k;
    c.req := r;
    if k = Read then c.slot := sl; else undefine c.slot; endif;
  end;
  slice[s].count := slice[s].count + 1;
end;

procedure pop_line(s : slice_t);
begin
  for i : chn_idx_t do
    if i < CHANNEL_DEPTH - 1 then
      slice[s].channel[i] := slice[s].channel[i + 1];
    endif;
  end;
  undefine slice[s].channel[CHANNEL_DEPTH - 1];
  slice[s].count := slice[s].count - 1;
end;

procedure push_return(s : slice_t; sl : slot_t; l : line_data_t);
begin
  assert slice[s].rcount < RETURN_DEPTH "return queue overflow";
  slice[s].ret[slice[s].rcount].slot := sl;
  slice[s].ret[slice[s].rcount].line := l;
  slice[s].rcount := slice[s].rcount + 1;
end;

procedure pop_return(s : slice_t);
begin
  for i : ret_idx_t do
    if i < RETURN_DEPTH - 1 then
      slice[s].ret[i] := slice[s].ret[i + 1];
    endif;
  end;
  undefine slice[s].ret[RETURN_DEPTH - 1];
  slice[s].rcount := slice[s].rcount - 1;
end;

procedure free_entry(s : slice_t; e : entry_t);
begin
  undefine slice[s].entry[e];
  slice[s].entry[e].state := Free;
end;

-- Read check against the mapping of the split and the notifies sent before
procedure check_line(r : req_t; l : line_t; d : line_data_t);
begin
  for b : beat_t do
    assert map_of(d[b].data) = req[r].map "data from another window mapping";
    if l = 0 & req[r].after_notify & write_map = req[r].map then
      assert ver_of(d[b].data) = 1 "read returned a line older than its notify";
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset r : req_t do
  rule "host presents read"
    req[r].state = Idle & !notify_pending & cmd_count < CMD_DEPTH
  ==>
  begin
    req[r].state := Queued;
    req[r].after_notify := notified;
    push_cmd(Read, r);
  end;
end;

-- The write is visible to NoC reads before its notify is raised, and no read
-- is presented in between.
rule "host write becomes visible"
  !written
==>
begin
  written := true;
  write_map := window_map;
  dram_x[window_map] := 1;
  notify_pending := true;
end;

rule "host presents notify"
  notify_pending & cmd_count < CMD_DEPTH
==>
begin
  notify_pending := false;
  notified := true;
  push_cmd(Notify, 0);
end;

-- ----------------------------------------------------------------------------
-- Software and enable distribution
-- ----------------------------------------------------------------------------

rule "software disables"
  sw_phase = 0
==>
begin
  sw_phase := 1;
end;

rule "software moves window"
  sw_phase = 1 & !moved & cache_idle()
==>
begin
  moved := true;
  window_map := 1;
end;

rule "software enables"
  sw_phase = 1
==>
begin
  sw_phase := 2;
end;

rule "splitter sees enable change"
  split_phase < sw_phase
  & (split_phase = 0
     | !SLICES_SEE_ENABLE_FIRST
     | (forall s : slice_t do slice[s].phase = 2 end))
==>
begin
  split_phase := split_phase + 1;
end;

ruleset s : slice_t do
  rule "slice sees enable change"
    slice[s].phase < sw_phase
  ==>
  begin
    slice[s].phase := slice[s].phase + 1;
    if slice[s].phase = 1 then
      for e : entry_t do
        if slice[s].entry[e].state = Waiting then
          slice[s].entry[e].stale := true;
        endif;
      end;
    else
      slice[s].valid := false;
      undefine slice[s].line;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Splitter
-- ----------------------------------------------------------------------------

rule "splitter takes read"
  cmd_count > 0 & cmd[0].kind = Read
  & (!enabled_phase(split_phase) | rob_used + lines_of(cmd[0].req) <= ROB_SLOTS)
==>
var r : req_t;
    sl : slot_t;
begin
  r := cmd[0].req;
  pop_cmd();
  if !enabled_phase(split_phase) then
    req[r].state := Done;
    req[r].status := Unsupported;
  else
    req[r].state := Split;
    req[r].map := window_map;
    req[r].piece := 0;
    req[r].status := Success;
    for l : line_t do
      if l < lines_of(r) then
        sl := (rob_head + rob_used) % ROB_SLOTS;
        assert rob[sl].state = SlotFree "slot allocated twice";
        rob[sl].state := SlotWaiting;
        rob[sl].owner := r;
        rob[sl].discard := false;
        rob_used := rob_used + 1;
        req[r].slot[l] := sl;
        push_line(l, Read, r, sl);
      endif;
    end;
  endif;
end;

rule "splitter takes notify"
  cmd_count > 0 & cmd[0].kind = Notify
==>
begin
  pop_cmd();
  if NOTIFY_WHILE_DISABLED | enabled_phase(split_phase) then
    push_line(0, Notify, 0, 0);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------

ruleset s : slice_t do

  -- A read waits behind a stale fill of its line, and for a free entry
  rule "slice takes read"
    slice[s].count > 0 & slice[s].channel[0].kind = Read
    & (slice[s].valid
       | ((forall e : entry_t do
             !(slice[s].entry[e].state = Waiting & slice[s].entry[e].stale)
           end)
          & (exists e : entry_t do slice[s].entry[e].state = Free end
             | exists e : entry_t do
                 slice[s].entry[e].state = Waiting & slice[s].entry[e].count < 2
               end)))
  ==>
  var rd : reader_t;
      done : boolean;
  begin
    rd.req := slice[s].channel[0].req;
    rd.slot := slice[s].channel[0].slot;
    pop_line(s);
    done := false;

    -- Hit
    if slice[s].valid then
      push_return(s, rd.slot, slice[s].line);
      done := true;
    endif;

    -- Merge
    for e : entry_t do
      if !done & slice[s].entry[e].state = Waiting then
        alias n : slice[s].entry[e] do
          assert !n.stale "merge into a stale entry";
          n.readers[n.count] := rd;
          n.count := n.count + 1;
          done := true;
        end;
      endif;
    end;

    -- Miss
    for e : entry_t do
      if !done & slice[s].entry[e].state = Free then
        alias n : slice[s].entry[e] do
          n.state := Waiting;
          n.stale := false;
          n.queued := true;
          n.count := 1;
          n.readers[0] := rd;
          n.beats := 0;
          done := true;
        end;
      endif;
    end;
    assert done "read neither hit, merged nor allocated";
  end;

  rule "slice takes notify"
    slice[s].count > 0 & slice[s].channel[0].kind = Notify
  ==>
  begin
    pop_line(s);
    slice[s].valid := false;
    undefine slice[s].line;
    for e : entry_t do
      if slice[s].entry[e].state = Waiting then
        slice[s].entry[e].stale := true;
      endif;
    end;
  end;

  -- Both beats back, so forward to every reader and install unless stale or failed
  ruleset e : entry_t do
    rule "slice uses fill"
      slice[s].entry[e].state = Waiting & slice[s].entry[e].beats = 2
      & slice[s].rcount + slice[s].entry[e].count <= RETURN_DEPTH
    ==>
    begin
      alias n : slice[s].entry[e] do
        for i : 0..1 do
          if i < n.count then
            push_return(s, n.readers[i].slot, n.fill);
          endif;
        end;
        if !n.stale & !n.fill[0].failed & !n.fill[1].failed then
          assert !slice[s].valid "line installed twice";
          slice[s].valid := true;
          slice[s].line := n.fill;
        endif;
      end;
      free_entry(s, e);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- AXI read master and NoC
-- ----------------------------------------------------------------------------

ruleset s : slice_t; e : entry_t do

  rule "AR issued"
    slice[s].entry[e].state = Waiting & slice[s].entry[e].queued
  ==>
  begin
    assert !noc[s][e].busy "AXI ID issued while outstanding";
    slice[s].entry[e].queued := false;
    noc[s][e].busy := true;
    noc[s][e].map := window_map;
    noc[s][e].beats := 0;
  end;

  -- Beats of one ID return in order, IDs in any order. Each beat reads DRAM
  -- as it is when the beat leaves.
  ruleset fault : boolean do
    rule "NoC returns fill beat"
      noc[s][e].busy
    ==>
    var b : beat_data_t;
    begin
      b.failed := fault;
      if fault then
        undefine b.data;
      else
        b.data := dram_data(s, noc[s][e].map);
      endif;

      alias n : slice[s].entry[e] do
        if n.state != Waiting | n.queued | n.beats != noc[s][e].beats then
          error "fill beat that the entry does not expect";
        endif;
        n.fill[n.beats] := b;
        n.beats := n.beats + 1;
      end;

      noc[s][e].beats := noc[s][e].beats + 1;
      if noc[s][e].beats = 2 then
        undefine noc[s][e];
        noc[s][e].busy := false;
      endif;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Reorder buffer and completions
-- ----------------------------------------------------------------------------

ruleset s : slice_t do
  rule "return reaches reorder buffer"
    slice[s].rcount > 0
  ==>
  var sl : slot_t;
  begin
    sl := slice[s].ret[0].slot;
    if rob[sl].state != SlotWaiting then
      error "return to a slot that is not waiting";
    endif;
    if rob[sl].discard then
      rob[sl].state := SlotSent;
    else
      rob[sl].state := SlotPresent;
      rob[sl].line := slice[s].ret[0].line;
    endif;
    pop_return(s);
  end;
end;

-- A piece leaves only when its line is present and it is the next piece of
-- its request. The first line with an error ends the request.
ruleset r : req_t do
  rule "piece leaves"
    req[r].state = Split & rob[req[r].slot[req[r].piece]].state = SlotPresent
  ==>
  var sl : slot_t;
      bad : boolean;
  begin
    sl := req[r].slot[req[r].piece];
    assert rob[sl].owner = r "piece from a slot of another request";
    bad := rob[sl].line[0].failed | rob[sl].line[1].failed;
    if !bad then
      check_line(r, req[r].piece, rob[sl].line);
    endif;
    rob[sl].state := SlotSent;
    undefine rob[sl].line;
    req[r].piece := req[r].piece + 1;

    if bad then
      req[r].status := Abort;
      req[r].state := Done;
      for l : line_t do
        if l >= req[r].piece & l < lines_of(r) then
          alias o : rob[req[r].slot[l]] do
            if o.state = SlotPresent then
              o.state := SlotSent;
              undefine o.line;
            elsif o.state = SlotWaiting then
              if HOLD_SLOT_UNTIL_RETURN then
                o.discard := true;
              else
                o.state := SlotSent;
              endif;
            endif;
          end;
        endif;
      end;
    elsif req[r].piece = lines_of(r) then
      req[r].state := Done;
    endif;
  end;
end;

-- Slots are reclaimed in order
rule "slot reclaimed"
  rob_used > 0 & rob[rob_head].state = SlotSent
==>
begin
  undefine rob[rob_head];
  rob[rob_head].state := SlotFree;
  rob_head := (rob_head + 1) % ROB_SLOTS;
  rob_used := rob_used - 1;
end;

rule "quiescent"
  all_done()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine req;
  for r : req_t do
    req[r].state := Idle;
  end;
  written := false;
  undefine write_map;
  notify_pending := false;
  notified := false;
  sw_phase := 0;
  moved := false;

  window_map := 0;
  for m : map_t do
    dram_x[m] := 0;
  end;

  cmd_count := 0;
  undefine cmd;
  split_phase := 0;

  undefine slice;
  for s : slice_t do
    slice[s].phase := 0;
    slice[s].valid := false;
    slice[s].count := 0;
    slice[s].rcount := 0;
    for e : entry_t do
      slice[s].entry[e].state := Free;
    end;
  end;

  undefine noc;
  for s : slice_t do
    for e : entry_t do
      noc[s][e].busy := false;
    end;
  end;

  undefine rob;
  for sl : slot_t do
    rob[sl].state := SlotFree;
  end;
  rob_head := 0;
  rob_used := 0;
end;

-- Ownership
invariant "one live miss entry per line"
  forall s : slice_t do
    forall e : entry_t do
      forall f : entry_t do
        (e != f & slice[s].entry[e].state = Waiting & slice[s].entry[f].state = Waiting)
        -> (slice[s].entry[e].stale | slice[s].entry[f].stale)
      end
    end
  end;

invariant "valid line and live miss exclude each other"
  forall s : slice_t do
    slice[s].valid ->
      forall e : entry_t do
        !(slice[s].entry[e].state = Waiting & !slice[s].entry[e].stale)
      end
  end;

-- A valid line holds the data of the current mapping once enabled
invariant "no line of an old mapping while enabled"
  forall s : slice_t do
    (slice[s].valid & slice[s].phase = 2 & split_phase = 2)
    -> (map_of(slice[s].line[0].data) = window_map & map_of(slice[s].line[1].data) = window_map)
  end;

-- Pieces of a request leave in address order
invariant "pieces in address order"
  forall r : req_t do
    req[r].state = Split ->
      forall l : line_t do
        (l < req[r].piece & rob[req[r].slot[l]].state = SlotPresent)
        -> rob[req[r].slot[l]].owner != r
      end
  end;

liveness "every request completes"
  all_done();
