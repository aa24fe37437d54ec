-- ----------------------------------------------------------------------------
-- cmb_slice_pipe.m
-- Slice pipeline cycle by cycle with its tables
-- ----------------------------------------------------------------------------

-- One core cycle is one rule firing. The fabric side (AR issue, NoC beats,
-- fill buffer writes) runs asynchronously between core cycles. The slice is
-- cut to one set of two ways, two miss entries of two readers each and an
-- input queue of two, so the third reader stands for the fifth. Lines A, B
-- and C all map to the one set. The host writes A once, and a notify of A
-- follows. DRAM data is a record of mapping, line and version.

const
  -- Rule this model adds to the plan (false gives the plan as written)
  FILL_TAKES_TAG_STAGE : true;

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
  map_t     : 0..1;
  ver_t     : 0..1;
  phase_t   : 0..2;
  q_idx_t   : 0..QUEUE-1;
  r_idx_t   : 0..RET_DEPTH-1;
  rd_idx_t  : 0..READERS-1;

  data_t : record
    map  : map_t;
    line : line_t;
    ver  : ver_t;
  end;

  beat_data_t : record
    failed : boolean;
    data   : data_t;
  end;

  kind_t : enum { Read, Notify };

  request_t : record
    kind : kind_t;
    line : line_t;
    id   : read_t;
  end;

  tag_t : record
    valid : boolean;
    line  : line_t;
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

  hit_stage_t : record
    valid : boolean;
    id    : read_t;
    way   : way_t;
    beat0 : data_t;
  end;

  write_stage_t : record
    valid : boolean;
    entry : entry_t;
    way   : way_t;
  end;

  return_t : record
    id        : read_t;
    from_fill : boolean;
    entry     : entry_t;
    line      : array [beat_t] of data_t;
  end;

  core_t : record
    qcount  : 0..QUEUE;
    queue   : array [q_idx_t] of request_t;
    tag     : array [way_t] of tag_t;
    victim  : way_t;
    mem     : array [way_t] of array [beat_t] of data_t;
    entry   : array [entry_t] of entry_rec_t;
    h1      : hit_stage_t;
    h2      : hit_stage_t;
    w1      : write_stage_t;
    w2      : write_stage_t;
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
  fillbuf     : array [entry_t] of array [beat_t] of beat_data_t;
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

function slice_idle() : boolean;
begin
  return core.qcount = 0 & core.rcount = 0
       & !core.h1.valid & !core.h2.valid & !core.w1.valid & !core.w2.valid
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
procedure check_return(id : read_t; failed : boolean; l : array [beat_t] of data_t);
begin
  assert !reads[id].done "read returned twice";
  reads[id].done := true;
  if !failed then
    for b : beat_t do
      assert l[b].line = reads[id].line "data of another line";
      assert l[b].map = reads[id].map "data from another window mapping";
      if reads[id].line = 0 & reads[id].after_notify & write_map = reads[id].map then
        assert l[b].ver = 1 "read returned a line older than its notify";
      endif;
    end;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Core cycle
-- ----------------------------------------------------------------------------

-- Every decision reads the registers as they were at the start of the cycle
-- (p) and writes their next values into core, as flops do.
ruleset act : action_t; line : line_t; grant : boolean do
  rule "core cycle"
    (act = Nothing & line = 0)
    | (act = SendRead & sent < READS & phase != 1 & core.qcount < QUEUE)
    | (act = SendNotify & line = 0 & written & !notify_sent & core.qcount < QUEUE)
    | (act = Disable & line = 0 & phase = 0)
    | (act = Enable & line = 0 & phase = 1)
    | (act = MoveWindow & line = 0 & phase = 1 & !moved & slice_idle())
  ==>
  var p        : core_t;
      fill_now : boolean;
      e        : entry_t;
      v        : way_t;
      found    : boolean;
      stall    : boolean;
      failed   : boolean;
      l        : array [beat_t] of data_t;
      head     : request_t;
  begin
    p := core;
    fill_now := false;

    -- Return output
    if grant & p.rcount > 0 then
      alias r : p.ret[0] do
        if r.from_fill then
          failed := fillbuf[r.entry][0].failed | fillbuf[r.entry][1].failed;
          if failed then
            undefine l;
          else
            l[0] := fillbuf[r.entry][0].data;
            l[1] := fillbuf[r.entry][1].data;
          endif;
          check_return(r.id, failed, l);
          core.entry[r.entry].returns := core.entry[r.entry].returns - 1;
        else
          check_return(r.id, false, r.line);
        endif;
      end;
      for i : r_idx_t do
        if i < RET_DEPTH - 1 then core.ret[i] := core.ret[i + 1]; endif;
      end;
      undefine core.ret[RET_DEPTH - 1];
      core.rcount := core.rcount - 1;
    endif;

    -- Hit reads, beat 1 then beat 0
    if p.h2.valid then
      alias r : core.ret[core.rcount] do
        r.id := p.h2.id;
        r.from_fill := false;
        undefine r.entry;
        r.line[0] := p.h2.beat0;
        r.line[1] := p.mem[p.h2.way][1];
      end;
      core.rcount := core.rcount + 1;
    endif;
    if p.h1.valid then
      core.h2.valid := true;
      core.h2.id := p.h1.id;
      core.h2.way := p.h1.way;
      core.h2.beat0 := p.mem[p.h1.way][0];
    else
      undefine core.h2;
      core.h2.valid := false;
    endif;
    undefine core.h1;
    core.h1.valid := false;

    -- Fill writes, beat 0 then beat 1
    if p.w2.valid then
      core.mem[p.w2.way][1] := fillbuf[p.w2.entry][1].data;
    endif;
    if p.w1.valid then
      core.mem[p.w1.way][0] := fillbuf[p.w1.entry][0].data;
    endif;
    core.w2 := p.w1;
    undefine core.w1;
    core.w1.valid := false;

    -- Fill decision with both beats back, the port free and room for readers
    if fcount > 0 & !p.h1.valid & !p.w1.valid then
      e := fdone[0];
      if core.rcount + p.entry[e].count <= RET_DEPTH then
        fill_now := true;
        if fcount > 1 then
          fdone[0] := fdone[1];
        else
          undefine fdone[0];
        endif;
        undefine fdone[1];
        fcount := fcount - 1;

        alias n : p.entry[e] do
          assert n.state = Waiting "fill for an entry that is not waiting";
          failed := fillbuf[e][0].failed | fillbuf[e][1].failed;
          if !n.stale & !failed then
            core.tag[n.way].valid := true;
            core.tag[n.way].line := n.line;
            core.w1.valid := true;
            core.w1.entry := e;
            core.w1.way := n.way;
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
    endif;

    -- Tag stage
    if p.qcount > 0 & !(FILL_TAKES_TAG_STAGE & fill_now) then
      head := p.queue[0];
      stall := false;

      if head.kind = Notify then
        for w : way_t do
          if p.tag[w].valid & p.tag[w].line = head.line then
            core.tag[w].valid := false;
          endif;
        end;
        for x : entry_t do
          if p.entry[x].state = Waiting & p.entry[x].line = head.line then
            core.entry[x].stale := true;
          endif;
        end;

      else
        found := false;

        -- Hit
        for w : way_t do
          if !found & p.tag[w].valid & p.tag[w].line = head.line then
            found := true;
            if !p.h1.valid & !p.w1.valid & !fill_now
               & p.rcount + (p.h2.valid ? 1 : 0) < RET_DEPTH then
              core.h1.valid := true;
              core.h1.id := head.id;
              core.h1.way := w;
            else
              stall := true;
            endif;
          endif;
        end;

        -- Pending line, wait behind a stale fill or merge
        if !found then
          for x : entry_t do
            if p.entry[x].state = Waiting & p.entry[x].line = head.line & p.entry[x].stale then
              found := true;
              stall := true;
            endif;
          end;
        endif;
        if !found then
          for x : entry_t do
            if !found & p.entry[x].state = Waiting & p.entry[x].line = head.line then
              found := true;
              if p.entry[x].count < READERS then
                core.entry[x].readers[p.entry[x].count] := head.id;
                core.entry[x].count := p.entry[x].count + 1;
              else
                stall := true;
              endif;
            endif;
          end;
        endif;

        -- Miss, with a free entry and a victim way that has no fill outstanding
        if !found then
          found := false;
          for x : entry_t do
            if !found & p.entry[x].state = Free then
              found := true;
              e := x;
            endif;
          end;
          if found then
            found := false;
            for k : way_t do
              if !found then
                v := (p.victim + k) % 2;
                if forall x : entry_t do
                     !(p.entry[x].state = Waiting & p.entry[x].way = v)
                   end then
                  found := true;
                endif;
              endif;
            end;
          endif;
          if found then
            alias n : core.entry[e] do
              n.state := Waiting;
              n.stale := false;
              n.line := head.line;
              n.way := v;
              n.count := 1;
              n.readers[0] := head.id;
              n.returns := 0;
            end;
            core.tag[v].valid := false;
            core.victim := (v + 1) % 2;
            assert arcount < 2 "AR queue overflow";
            arq[arcount].entry := e;
            arq[arcount].line := head.line;
            arcount := arcount + 1;
          else
            stall := true;
          endif;
        endif;
      endif;

      if !stall then
        for i : q_idx_t do
          if i < QUEUE - 1 then core.queue[i] := core.queue[i + 1]; endif;
        end;
        undefine core.queue[QUEUE - 1];
        core.qcount := core.qcount - 1;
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
        if p.entry[x].state = Waiting then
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
         & !(core.w1.valid & core.w1.entry = x) & !(core.w2.valid & core.w2.entry = x) then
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
ruleset e : entry_t; fault : boolean do
  rule "NoC returns fill beat"
    noc[e].busy
  ==>
  begin
    if core.entry[e].state != Waiting then
      error "fill beat that the entry does not expect";
    endif;
    alias b : fillbuf[e][noc[e].beats] do
      b.failed := fault;
      if fault then
        undefine b.data;
      else
        b.data := dram_data(noc[e].map, noc[e].line);
      endif;
    end;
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

startstate "reset"
begin
  undefine core;
  core.qcount := 0;
  for w : way_t do
    core.tag[w].valid := false;
  end;
  core.victim := 0;
  for x : entry_t do
    core.entry[x].state := Free;
  end;
  core.h1.valid := false;
  core.h2.valid := false;
  core.w1.valid := false;
  core.w2.valid := false;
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

-- Ownership
invariant "a line is valid in one way at most"
  !(core.tag[0].valid & core.tag[1].valid & core.tag[0].line = core.tag[1].line);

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
