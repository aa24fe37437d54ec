-- ----------------------------------------------------------------------------
-- cmb_slice_pipe.m
-- Slice pipeline cycle by cycle with its tables
-- ----------------------------------------------------------------------------

-- One core cycle is one rule firing. The fabric side (AR issue, NoC beats,
-- fill buffer writes) runs asynchronously between core cycles. The slice is
-- cut to one set of two ways, two miss entries of two readers each and an
-- input queue of two, so the third reader stands for the fifth. Lines A, B
-- and C all map to the one set. The slice starts empty or with B and C
-- installed, and the host reads A and B. It writes A once, and a notify of
-- A follows. DRAM data is a record of mapping, line and version, and every
-- NoC response is good. A read needs both beats or one, beat 0 for an even
-- read and beat 1 for an odd one.

const
  -- Rule this model adds to the plan (false gives the plan as written)
  FILL_TAKES_TAG_STAGE : true;

  -- A lookup may start in the decision cycle of a one-beat read or a
  -- notify (false: only after an empty decision stage, the earlier plan)
  BACK_TO_BACK         : true;

  -- The second lookup corrects its registered results for the first one's
  -- writes (false drops every correction)
  CORRECT_SECOND       : true;

  -- Sizes
  READS      : 3;
  READERS    : 2;
  QUEUE      : 2;
  RET_DEPTH  : 2;

type
  way_t     : 0..1;
  entry_t   : 0..1;
  beat_t    : 0..1;
  read_t    : 0..READS-1;
  line_t    : 0..2;
  hline_t   : 0..1;
  map_t     : 0..1;
  ver_t     : 0..1;
  phase_t   : 0..2;
  q_idx_t   : 0..QUEUE-1;
  r_idx_t   : 0..RET_DEPTH-1;
  rd_idx_t  : 0..READERS-1;

  mask_t : enum { Beat0, Beat1, Both };

  data_t : record
    map  : map_t;
    line : line_t;
    ver  : ver_t;
  end;

  line_data_t : array [beat_t] of data_t;

  kind_t : enum { Read, Notify };

  request_t : record
    kind : kind_t;
    line : line_t;
    id   : read_t;
  end;

  tag_t : record
    valid   : boolean;
    pending : boolean;
    line    : line_t;
  end;

  entry_state_t : enum { Free, Waiting, Returning };

  entry_rec_t : record
    state   : entry_state_t;
    stale   : boolean;
    line    : line_t;
    way     : way_t;
    count   : 0..READERS;
    readers : array [rd_idx_t] of read_t;
    returns : 0..READERS;
  end;

  -- Decision stage with the results registered in the start cycle
  stage_t : record
    valid   : boolean;
    fill    : boolean;
    entry   : entry_t;
    hit     : array [way_t] of boolean;
    pending : array [way_t] of boolean;
    victim  : way_t;
    match   : array [entry_t] of boolean;
  end;

  -- One data pair access in one core cycle
  port_kind_t : enum { Idle, HitRead, FillWrite };

  port_op_t : record
    kind  : port_kind_t;
    way   : way_t;
    beat  : beat_t;
    id    : read_t;
    entry : entry_t;
    last  : boolean;
    beat0 : data_t;
  end;

  return_t : record
    id        : read_t;
    from_fill : boolean;
    entry     : entry_t;
    line      : line_data_t;
  end;

  core_t : record
    qcount  : 0..QUEUE;
    queue   : array [q_idx_t] of request_t;
    tag     : array [way_t] of tag_t;
    victim  : way_t;
    mem     : array [way_t] of line_data_t;
    entry   : array [entry_t] of entry_rec_t;
    d       : stage_t;
    now     : port_op_t;
    next    : port_op_t;
    rcount  : 0..RET_DEPTH;
    ret     : array [r_idx_t] of return_t;
  end;

  noc_rec_t : record
    busy  : boolean;
    map   : map_t;
    line  : line_t;
    beats : 0..2;
  end;

  ar_t : record
    entry : entry_t;
    line  : line_t;
  end;

  read_rec_t : record
    line         : line_t;
    mask         : mask_t;
    map          : map_t;
    after_notify : boolean;
    done         : boolean;
  end;

  action_t : enum { Nothing, SendRead, SendNotify, Disable, Enable, MoveWindow };

var
  core        : core_t;

  -- Fabric side
  arcount     : 0..2;
  arq         : array [0..1] of ar_t;
  noc         : array [entry_t] of noc_rec_t;
  fillbuf     : array [entry_t] of line_data_t;
  fcount      : 0..2;
  fdone       : array [0..1] of entry_t;

  -- Top, host and software
  sent        : 0..READS;
  reads       : array [read_t] of read_rec_t;
  phase       : phase_t;
  moved       : boolean;
  window_map  : map_t;
  written     : boolean;
  write_map   : map_t;
  notify_sent : boolean;
  dram_a      : array [map_t] of ver_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function dram_data(m : map_t; l : line_t) : data_t;
var d : data_t;
begin
  d.map := m;
  d.line := l;
  if l = 0 then d.ver := dram_a[m]; else d.ver := 0; endif;
  return d;
end;

function needs_beat(m : mask_t; b : beat_t) : boolean;
begin
  return m = Both | (m = Beat0 & b = 0) | (m = Beat1 & b = 1);
end;

-- A read of one beat or a notify lets the next lookup start behind it
function one_beat(q : request_t) : boolean;
begin
  if q.kind = Notify then
    return true;
  endif;
  return reads[q.id].mask != Both;
end;

-- Returns on their way through the data pair
function hits_in_flight(c : core_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if c.now.kind = HitRead & c.now.last then n := n + 1; endif;
  if c.next.kind = HitRead & c.next.last then n := n + 1; endif;
  return n;
end;

function port_busy(c : core_t) : boolean;
begin
  return c.now.kind != Idle | c.next.kind != Idle;
end;

function slice_idle() : boolean;
begin
  return core.qcount = 0 & core.rcount = 0 & !core.d.valid & !port_busy(core)
       & (forall e : entry_t do core.entry[e].state = Free end)
       & arcount = 0 & fcount = 0
       & (forall e : entry_t do !noc[e].busy end);
end;

function all_done() : boolean;
begin
  return sent = READS & notify_sent & phase = 2 & slice_idle()
       & (forall r : read_t do reads[r].done end);
end;

-- Data check on a returned line
procedure check_return(id : read_t; l : line_data_t);
begin
  assert !reads[id].done "read returned twice";
  reads[id].done := true;
  for b : beat_t do
    if needs_beat(reads[id].mask, b) then
      assert l[b].line = reads[id].line "data of another line";
      assert l[b].map = reads[id].map "data from another window mapping";
      if reads[id].line = 0 & reads[id].after_notify & write_map = reads[id].map then
        assert l[b].ver = 1 "read returned a line older than its notify";
      endif;
    endif;
  end;
end;

-- Results that a lookup of this line registers in its start cycle
procedure register_lookup(var s : stage_t; c : core_t; l : line_t);
begin
  s.valid := true;
  s.fill := false;
  undefine s.entry;
  for w : way_t do
    s.hit[w] := c.tag[w].valid & c.tag[w].line = l;
    s.pending[w] := c.tag[w].pending;
  end;
  s.victim := c.victim;
  for x : entry_t do
    s.match[x] := c.entry[x].state = Waiting & c.entry[x].line = l;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core cycle
-- ----------------------------------------------------------------------------

-- Every decision reads the registers as they were at the start of the cycle
-- (p) and writes their next values into core, as flops do.
ruleset act : action_t; line : hline_t; two : boolean; grant : boolean do
  rule "core cycle"
    (act = Nothing & line = 0 & !two)
    | (act = SendRead & sent < READS & phase != 1 & core.qcount < QUEUE)
    | (act = SendNotify & line = 0 & !two & written & !notify_sent & core.qcount < QUEUE)
    | (act = Disable & line = 0 & !two & phase = 0)
    | (act = Enable & line = 0 & !two & phase = 1)
    | (act = MoveWindow & line = 0 & !two & phase = 1 & !moved & slice_idle())
  ==>
  var p            : core_t;
      enable_seen  : boolean;
      fill_room    : boolean;
      fill_waiting : boolean;
      fill_now     : boolean;
      e            : entry_t;
      v            : way_t;
      w_hit        : way_t;
      found        : boolean;
      stall        : boolean;
      popped       : boolean;
      first_miss   : boolean;
      first_clear  : boolean;
      first_way    : way_t;
      first_entry  : entry_t;
      first_line   : line_t;
      head         : request_t;
  begin
    p := core;
    enable_seen := act = Enable | (phase != 1 & act != Disable);
    fill_now := false;
    popped := false;
    first_miss := false;
    first_clear := false;
    undefine first_way;
    undefine first_entry;
    undefine first_line;

    -- Return output
    if grant & p.rcount > 0 then
      alias r : p.ret[0] do
        if r.from_fill then
          check_return(r.id, fillbuf[r.entry]);
          core.entry[r.entry].returns := core.entry[r.entry].returns - 1;
        else
          check_return(r.id, r.line);
        endif;
      end;
      for i : r_idx_t do
        if i < RET_DEPTH - 1 then core.ret[i] := core.ret[i + 1]; endif;
      end;
      undefine core.ret[RET_DEPTH - 1];
      core.rcount := core.rcount - 1;
    endif;

    -- Data pair access of this cycle
    core.now := p.next;
    undefine core.next;
    core.next.kind := Idle;
    alias o : p.now do
      if o.kind = HitRead then
        if o.last then
          alias r : core.ret[core.rcount] do
            r.id := o.id;
            r.from_fill := false;
            undefine r.entry;
            if o.beat = 1 & reads[o.id].mask = Both then
              r.line[0] := o.beat0;
            else
              undefine r.line;
            endif;
            r.line[o.beat] := p.mem[o.way][o.beat];
          end;
          core.rcount := core.rcount + 1;
        else
          core.now.beat0 := p.mem[o.way][0];
        endif;
      elsif o.kind = FillWrite then
        core.mem[o.way][o.beat] := fillbuf[o.entry][o.beat];
      endif;
    end;

    -- A completed fill stops every lookup start, and starts itself once the
    -- return stage has room for all its readers
    fill_waiting := FILL_TAKES_TAG_STAGE & fcount > 0;
    fill_room := false;
    if fill_waiting then
      fill_room := p.rcount + hits_in_flight(p) + p.entry[fdone[0]].count <= RET_DEPTH;
    endif;

    -- Fill beside the decision stage, in the plan as first written
    if !FILL_TAKES_TAG_STAGE & fcount > 0 & p.next.kind = Idle then
      if core.rcount + hits_in_flight(core) + p.entry[fdone[0]].count <= RET_DEPTH then
        fill_now := true;
        e := fdone[0];
      endif;
    endif;

    -- Fill decision
    if FILL_TAKES_TAG_STAGE & p.d.valid & p.d.fill then
      fill_now := true;
      e := p.d.entry;
    endif;

    if fill_now then
      if !FILL_TAKES_TAG_STAGE then
        if fcount > 1 then fdone[0] := fdone[1]; else undefine fdone[0]; endif;
        undefine fdone[1];
        fcount := fcount - 1;
      endif;

      alias n : p.entry[e] do
        assert n.state = Waiting "fill for an entry that is not waiting";
        core.tag[n.way].pending := false;
        if !n.stale then
          core.tag[n.way].valid := true;
          core.tag[n.way].line := n.line;
          assert core.now.kind = Idle "data pair used by two operations in one cycle";
          core.now.kind := FillWrite;
          core.now.way := n.way;
          core.now.beat := 0;
          core.now.entry := e;
          core.next.kind := FillWrite;
          core.next.way := n.way;
          core.next.beat := 1;
          core.next.entry := e;
        endif;
        for i : rd_idx_t do
          if i < n.count then
            alias r : core.ret[core.rcount] do
              r.id := n.readers[i];
              r.from_fill := true;
              r.entry := e;
              undefine r.line;
            end;
            core.rcount := core.rcount + 1;
          endif;
        end;
        core.entry[e].state := Returning;
        core.entry[e].returns := n.count;
      end;
    endif;

    -- Lookup decision
    if p.d.valid & !p.d.fill then
      assert p.qcount > 0 "lookup with an empty queue";
      head := p.queue[0];
      stall := false;

      found := false;
      for w : way_t do
        if !found & p.d.hit[w] then
          found := true;
          w_hit := w;
        endif;
      end;

      if head.kind = Notify then
        if found then
          assert p.tag[w_hit].valid & p.tag[w_hit].line = head.line
            "notify clears a way that does not hold its line";
          core.tag[w_hit].valid := false;
          first_clear := true;
          first_way := w_hit;
        endif;
        for x : entry_t do
          if p.d.match[x] then
            assert p.entry[x].state = Waiting & p.entry[x].line = head.line
              "lookup matched an entry of another line";
            core.entry[x].stale := true;
          endif;
        end;

      elsif found then
        -- Hit
        if p.rcount + hits_in_flight(p) < RET_DEPTH & !fill_now
           & (FILL_TAKES_TAG_STAGE | p.next.kind = Idle) then
          assert p.tag[w_hit].valid & p.tag[w_hit].line = head.line
            "hit in a way that does not hold its line";
          assert p.next.kind = Idle "data pair used by two operations in one cycle";
          core.now.kind := HitRead;
          core.now.way := w_hit;
          core.now.id := head.id;
          core.now.beat := (reads[head.id].mask = Beat1) ? 1 : 0;
          core.now.last := reads[head.id].mask != Both;
          if reads[head.id].mask = Both then
            core.next.kind := HitRead;
            core.next.way := w_hit;
            core.next.id := head.id;
            core.next.beat := 1;
            core.next.last := true;
          endif;
        else
          stall := true;
        endif;

      else
        -- Pending line, wait behind a stale fill or merge
        for x : entry_t do
          if !found & p.d.match[x] then
            found := true;
            assert p.entry[x].state = Waiting & p.entry[x].line = head.line
              "lookup matched an entry of another line";
            if p.entry[x].stale | p.entry[x].count = READERS then
              stall := true;
            else
              core.entry[x].readers[p.entry[x].count] := head.id;
              core.entry[x].count := p.entry[x].count + 1;
            endif;
          endif;
        end;

        -- Miss, with a free entry and a victim way that has no fill outstanding
        if !found then
          for x : entry_t do
            if !found & p.entry[x].state = Free then
              found := true;
              e := x;
            endif;
          end;
          if found then
            found := false;
            for k : way_t do
              if !found & !p.d.pending[(p.d.victim + k) % 2] then
                found := true;
                v := (p.d.victim + k) % 2;
              endif;
            end;
          endif;
          if found then
            assert !p.tag[v].pending "victim with a fill outstanding";
            alias n : core.entry[e] do
              n.state := Waiting;
              n.stale := !enable_seen;
              n.line := head.line;
              n.way := v;
              n.count := 1;
              n.readers[0] := head.id;
              n.returns := 0;
            end;
            core.tag[v].valid := false;
            core.tag[v].pending := true;
            core.tag[v].line := head.line;
            core.victim := (v + 1) % 2;
            assert arcount < 2 "AR queue overflow";
            arq[arcount].entry := e;
            arq[arcount].line := head.line;
            arcount := arcount + 1;
            first_miss := true;
            first_way := v;
            first_entry := e;
          else
            stall := true;
          endif;
        endif;
      endif;

      if !stall then
        popped := true;
        first_line := head.line;
        for i : q_idx_t do
          if i < QUEUE - 1 then core.queue[i] := core.queue[i + 1]; endif;
        end;
        undefine core.queue[QUEUE - 1];
        core.qcount := core.qcount - 1;
      endif;
    endif;

    -- Start of the next operation. A lookup started behind one that waits is
    -- dropped at the end of its start cycle, so the head starts again in the
    -- next. No lookup starts in the cycle of an enable rise, which clears
    -- every valid bit at its end.
    undefine core.d;
    core.d.valid := false;
    if !p.d.valid then
      if fill_waiting then
        if fill_room then
          core.d.valid := true;
          core.d.fill := true;
          core.d.entry := fdone[0];
          if fcount > 1 then fdone[0] := fdone[1]; else undefine fdone[0]; endif;
          undefine fdone[1];
          fcount := fcount - 1;
        endif;
      elsif p.qcount > 0 & act != Enable then
        register_lookup(core.d, p, p.queue[0].line);
      endif;

    elsif BACK_TO_BACK & !p.d.fill & one_beat(p.queue[0]) & !fill_waiting
          & p.qcount > 1 & act != Enable & popped then
      register_lookup(core.d, p, p.queue[1].line);

      -- The first one's writes, which the tables did not yet hold. The slice
      -- applies them in the decision cycle from the first one's registered
      -- outcome, which gives the same results a cycle later.
      if CORRECT_SECOND & first_miss then
        core.d.hit[first_way] := false;
        core.d.pending[first_way] := true;
        core.d.victim := (first_way + 1) % 2;
        if first_line = p.queue[1].line then
          core.d.match[first_entry] := true;
        endif;
      endif;
      if CORRECT_SECOND & first_clear then
        core.d.hit[first_way] := false;
      endif;
    endif;

    -- Top sends a request, seen at the queue next cycle
    if act = SendRead | act = SendNotify then
      alias q : core.queue[core.qcount] do
        if act = SendRead then
          q.kind := Read;
          q.line := line;
          q.id := sent;
          reads[sent].line := line;
          if two then
            reads[sent].mask := Both;
          elsif sent % 2 = 0 then
            reads[sent].mask := Beat0;
          else
            reads[sent].mask := Beat1;
          endif;
          reads[sent].map := window_map;
          reads[sent].after_notify := notify_sent;
          reads[sent].done := false;
          sent := sent + 1;
        else
          q.kind := Notify;
          q.line := 0;
          undefine q.id;
          notify_sent := true;
        endif;
      end;
      core.qcount := core.qcount + 1;
    endif;

    -- Enable changes
    if act = Disable then
      phase := 1;
      for x : entry_t do
        if core.entry[x].state = Waiting then
          core.entry[x].stale := true;
        endif;
      end;
    elsif act = Enable then
      phase := 2;
      for w : way_t do
        core.tag[w].valid := false;
      end;
    elsif act = MoveWindow then
      moved := true;
      window_map := 1;
    endif;

    -- Release an entry once its readers and its macro writes are done
    for x : entry_t do
      if core.entry[x].state = Returning & core.entry[x].returns = 0
         & !(core.now.kind = FillWrite & core.now.entry = x)
         & !(core.next.kind = FillWrite & core.next.entry = x) then
        undefine core.entry[x];
        core.entry[x].state := Free;
        undefine fillbuf[x];
      endif;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric side and host
-- ----------------------------------------------------------------------------

rule "AR issued"
  arcount > 0
==>
var e : entry_t;
begin
  e := arq[0].entry;
  assert !noc[e].busy "AXI ID issued while outstanding";
  noc[e].busy := true;
  noc[e].map := window_map;
  noc[e].line := arq[0].line;
  noc[e].beats := 0;
  arq[0] := arq[1];
  undefine arq[1];
  arcount := arcount - 1;
end;

-- Beats of one ID in order, IDs in any order, DRAM read as the beat leaves
ruleset e : entry_t do
  rule "NoC returns fill beat"
    noc[e].busy
  ==>
  begin
    if core.entry[e].state != Waiting then
      error "fill beat that the entry does not expect";
    endif;
    fillbuf[e][noc[e].beats] := dram_data(noc[e].map, noc[e].line);
    noc[e].beats := noc[e].beats + 1;
    if noc[e].beats = 2 then
      assert fcount < 2 "fill queue overflow";
      fdone[fcount] := e;
      fcount := fcount + 1;
      undefine noc[e];
      noc[e].busy := false;
    endif;
  end;
end;

rule "host write becomes visible"
  !written
==>
begin
  written := true;
  write_map := window_map;
  dram_a[window_map] := 1;
end;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------

-- The slice starts empty, or with lines B and C installed under the first
-- mapping, so that a first miss can take a valid way
ruleset warm : boolean do
startstate "reset"
begin
  undefine core;
  core.qcount := 0;
  for w : way_t do
    core.tag[w].valid := warm;
    core.tag[w].pending := false;
    if warm then
      core.tag[w].line := w + 1;
      for b : beat_t do
        core.mem[w][b].map := 0;
        core.mem[w][b].line := w + 1;
        core.mem[w][b].ver := 0;
      end;
    endif;
  end;
  core.victim := 0;
  for x : entry_t do
    core.entry[x].state := Free;
  end;
  core.d.valid := false;
  core.now.kind := Idle;
  core.next.kind := Idle;
  core.rcount := 0;

  arcount := 0;
  undefine arq;
  undefine noc;
  for x : entry_t do
    noc[x].busy := false;
  end;
  undefine fillbuf;
  fcount := 0;
  undefine fdone;

  sent := 0;
  undefine reads;
  phase := 0;
  moved := false;
  window_map := 0;
  written := false;
  undefine write_map;
  notify_sent := false;
  for m : map_t do
    dram_a[m] := 0;
  end;
end;
end;

-- Ownership
invariant "a line is valid in one way at most"
  !(core.tag[0].valid & core.tag[1].valid & core.tag[0].line = core.tag[1].line);

invariant "a way is pending exactly while a miss waits on it"
  forall w : way_t do
    core.tag[w].pending
    = (exists x : entry_t do core.entry[x].state = Waiting & core.entry[x].way = w end)
  end;

invariant "a way with a fill outstanding is not valid"
  forall x : entry_t do
    core.entry[x].state = Waiting -> !core.tag[core.entry[x].way].valid
  end;

invariant "one live miss entry per line"
  !(core.entry[0].state = Waiting & core.entry[1].state = Waiting
    & core.entry[0].line = core.entry[1].line
    & !core.entry[0].stale & !core.entry[1].stale);

invariant "a valid line and a live miss exclude each other"
  forall w : way_t do
    forall x : entry_t do
      (core.tag[w].valid & core.entry[x].state = Waiting & !core.entry[x].stale)
      -> core.tag[w].line != core.entry[x].line
    end
  end;

liveness "every read returns"
  all_done();
