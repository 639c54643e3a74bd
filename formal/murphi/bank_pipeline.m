-- A way keeps its age instead of its stamp, and a time base tick ages every
-- stored way.  Ages saturate at the retire age.

const
  BUCKETS     : 2;
  WAYS        : 2;
  TAGS        : 2;
  WINDOW      : 1;
  RETIRE_AGE  : 1;
  SWEEP_LIMIT : 2;
  SEQ_MOD     : 2;

  -- variants that must fail: no H2 path, oldest source first, clear
  -- writing the ebr straight from its counter
  H2_PATH           : true;
  NEWEST_FIRST      : true;
  CLEAR_IN_PIPELINE : true;

  -- one run sweeps, the other clears
  SWEEP_OPS : true;
  CLEAR_OPS : false;

type
  bucket_t : scalarset(BUCKETS);
  way_t    : 0..WAYS-1;
  tag_t    : scalarset(TAGS);
  age_t    : 0..RETIRE_AGE;
  seq_t    : 0..SEQ_MOD-1;
  wait_t   : 0..SWEEP_LIMIT;
  count_t  : 0..WAYS;

  kind_t  : enum { OP_PROBE, OP_SWEEP, OP_CLEAR };
  evict_t : enum { EV_NONE, EV_EXPIRED, EV_LIVE };

  way_entry_t : record
    valid : boolean;
    tag   : tag_t;
    age   : age_t;
  end;

  set_t : array [way_t] of way_entry_t;

  op_t : record
    busy   : boolean;
    kind   : kind_t;
    bucket : bucket_t;
    tag    : tag_t;
    seq    : seq_t;
  end;

  read_t : record
    op     : op_t;
    data   : set_t;
    broken : boolean;
  end;

  result_t : record
    op      : op_t;
    data    : set_t;
    hit     : boolean;
    evict   : evict_t;
    retired : count_t;
  end;

  hold_t : record
    busy   : boolean;
    bucket : bucket_t;
    data   : set_t;
  end;

var
  -- ebr contents and the sequential reference
  table     : array [bucket_t] of set_t;
  reference : array [bucket_t] of set_t;

  -- pipeline registers
  input   : op_t;
  reading : read_t;
  output  : read_t;
  r       : result_t;
  h1      : hold_t;
  h2      : hold_t;

  -- scheduler, sweeper and clear
  held              : op_t;
  refused_for_sweep : boolean;
  next_seq          : seq_t;
  expect_seq        : seq_t;
  sweep_pending     : boolean;
  sweep_bucket      : bucket_t;
  sweep_wait        : wait_t;
  clear_busy        : boolean;
  clear_issued      : array [bucket_t] of boolean;

function is_live(var e : way_entry_t) : boolean;
begin
  if !e.valid then
    return false;
  endif;
  return e.age < WINDOW;
end;

function same_set(var a : set_t; var b : set_t) : boolean;
begin
  for w : way_t do
    if a[w].valid != b[w].valid then
      return false;
    endif;
    if a[w].valid then
      if a[w].tag != b[w].tag | a[w].age != b[w].age then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure clear_way(var e : way_entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure apply_probe(var s : set_t; tag : tag_t; var hit : boolean; var evict : evict_t);
var
  victim : way_t;
  found  : boolean;
  oldest : age_t;
begin
  hit := false;
  for w : way_t do
    if is_live(s[w]) then
      if s[w].tag = tag then
        hit := true;
      endif;
    endif;
  endfor;

  if hit then
    evict := EV_NONE;
    return;
  endif;

  -- lowest invalid way, else the oldest, lowest on a tie
  found := false;
  victim := 0;
  for w : way_t do
    if !found & !s[w].valid then
      found := true;
      victim := w;
    endif;
  endfor;

  if found then
    evict := EV_NONE;
  else
    oldest := s[0].age;
    for w : way_t do
      if s[w].age > oldest then
        oldest := s[w].age;
        victim := w;
      endif;
    endfor;
    if oldest < WINDOW then
      evict := EV_LIVE;
    else
      evict := EV_EXPIRED;
    endif;
  endif;

  s[victim].valid := true;
  s[victim].tag := tag;
  s[victim].age := 0;
end;

procedure apply_sweep(var s : set_t; var retired : count_t);
begin
  retired := 0;
  for w : way_t do
    if s[w].valid then
      if s[w].age >= RETIRE_AGE then
        clear_way(s[w]);
        retired := retired + 1;
      endif;
    endif;
  endfor;
end;

procedure empty_set(var s : set_t);
begin
  for w : way_t do
    clear_way(s[w]);
  endfor;
end;

procedure age_set(var s : set_t);
begin
  for w : way_t do
    if !isundefined(s[w].valid) then
      if s[w].valid & s[w].age < RETIRE_AGE then
        s[w].age := s[w].age + 1;
      endif;
    endif;
  endfor;
end;

procedure idle_op(var op : op_t);
begin
  undefine op;
  op.busy := false;
end;

function clear_in_flight() : boolean;
begin
  return (input.busy & input.kind = OP_CLEAR)
       | (reading.op.busy & reading.op.kind = OP_CLEAR)
       | (output.op.busy & output.op.kind = OP_CLEAR)
       | (r.op.busy & r.op.kind = OP_CLEAR);
end;

function holds(busy : boolean; bucket : bucket_t; b : bucket_t) : boolean;
begin
  if !busy then
    return false;
  endif;
  return bucket = b;
end;

-- A value that no later compare can select is undefined, and a forwarding
-- register that no later compare can select is emptied, so that dead copies
-- do not multiply the states.  The checker reports any read of an undefined
-- value, so a wrong guess here fails instead of hiding a fault.
procedure drop_dead_values();
var
  b : bucket_t;
begin
  if !NEWEST_FIRST then
    return;
  endif;

  if output.op.busy then
    b := output.op.bucket;
    if holds(r.op.busy, r.op.bucket, b) | holds(h1.busy, h1.bucket, b)
     | (H2_PATH & holds(h2.busy, h2.bucket, b)) then
      undefine output.data;
      undefine output.broken;
    endif;
  endif;

  if reading.op.busy then
    b := reading.op.bucket;
    if holds(output.op.busy, output.op.bucket, b) | holds(r.op.busy, r.op.bucket, b)
     | (H2_PATH & holds(h1.busy, h1.bucket, b)) then
      undefine reading.data;
      undefine reading.broken;
    endif;
  endif;

  if h2.busy then
    if !H2_PATH
     | !holds(output.op.busy, output.op.bucket, h2.bucket)
     | holds(r.op.busy, r.op.bucket, h2.bucket)
     | holds(h1.busy, h1.bucket, h2.bucket) then
      undefine h2;
      h2.busy := false;
    endif;
  endif;

  if h1.busy then
    if !(holds(output.op.busy, output.op.bucket, h1.bucket)
         & !holds(r.op.busy, r.op.bucket, h1.bucket))
     & !(H2_PATH & holds(reading.op.busy, reading.op.bucket, h1.bucket)
         & !holds(output.op.busy, output.op.bucket, h1.bucket)
         & !holds(r.op.busy, r.op.bucket, h1.bucket)) then
      undefine h1;
      h1.busy := false;
    endif;
  endif;
end;

function all_cleared() : boolean;
begin
  return forall c : bucket_t do clear_issued[c] endforall;
end;

procedure edge(issue : op_t);
var
  b            : bucket_t;
  source       : set_t;
  expected     : set_t;
  hit          : boolean;
  evict        : evict_t;
  retired      : count_t;
  want_hit     : boolean;
  want_evict   : evict_t;
  want_retired : count_t;
  next_r       : result_t;
  next_read    : read_t;
  next_input   : op_t;
  next_held    : op_t;
  refused_twice : boolean;
begin

  -- compare and select, from the newest matching source
  undefine next_r;
  next_r.op.busy := false;
  if output.op.busy then
    b := output.op.bucket;
    if !NEWEST_FIRST & H2_PATH & holds(h2.busy, h2.bucket, b) then
      source := h2.data;
    elsif !NEWEST_FIRST & holds(h1.busy, h1.bucket, b) then
      source := h1.data;
    elsif holds(r.op.busy, r.op.bucket, b) then
      source := r.data;
    elsif holds(h1.busy, h1.bucket, b) then
      source := h1.data;
    elsif H2_PATH & holds(h2.busy, h2.bucket, b) then
      source := h2.data;
    else
      if output.broken then
        error "compare used the bucket read on the edge that wrote it";
      endif;
      source := output.data;
    endif;

    next_r.op := output.op;
    expected := reference[b];
    switch output.op.kind
    case OP_PROBE:
      apply_probe(source, output.op.tag, hit, evict);
      apply_probe(expected, output.op.tag, want_hit, want_evict);
      assert hit = want_hit "hit differs from the reference";
      assert evict = want_evict "eviction differs from the reference";
      assert output.op.seq = expect_seq "result out of issue order";
      expect_seq := (expect_seq + 1) % SEQ_MOD;
      next_r.hit := hit;
      next_r.evict := evict;
    case OP_SWEEP:
      apply_sweep(source, retired);
      apply_sweep(expected, want_retired);
      assert retired = want_retired "retirement count differs from the reference";
      next_r.retired := retired;
    case OP_CLEAR:
      empty_set(source);
      empty_set(expected);
    endswitch;
    assert same_set(source, expected) "written bucket differs from the reference";
    reference[b] := expected;
    next_r.data := source;
  endif;

  -- read port samples the input register, write port samples r
  undefine next_read;
  next_read.op := input;
  if input.busy then
    next_read.broken := false;
    if input.kind != OP_CLEAR then
      if holds(r.op.busy, r.op.bucket, input.bucket) then
        next_read.broken := true;
      else
        next_read.data := table[input.bucket];
      endif;
    endif;
  endif;
  if r.op.busy then
    table[r.op.bucket] := r.data;
  endif;

  -- scheduler
  idle_op(next_input);
  idle_op(next_held);
  refused_twice := refused_for_sweep;
  refused_for_sweep := false;
  if issue.busy & issue.kind = OP_CLEAR & !CLEAR_IN_PIPELINE then
    if r.op.busy then
      error "clear and r want the write port in one cycle";
    endif;
    empty_set(table[issue.bucket]);
    empty_set(reference[issue.bucket]);
    clear_issued[issue.bucket] := true;
  elsif issue.busy & issue.kind = OP_CLEAR then
    next_input := issue;
    clear_issued[issue.bucket] := true;
  elsif issue.busy then
    if sweep_pending & sweep_wait = SWEEP_LIMIT then
      assert !refused_twice "probe refused twice for a sweep op";
      next_input.busy := true;
      next_input.kind := OP_SWEEP;
      next_input.bucket := sweep_bucket;
      sweep_pending := false;
      next_held := issue;
      refused_for_sweep := true;
    else
      next_input := issue;
      next_input.seq := next_seq;
      next_seq := (next_seq + 1) % SEQ_MOD;
      if sweep_pending then
        sweep_wait := sweep_wait + 1;
      endif;
    endif;
  elsif sweep_pending & !clear_busy then
    next_input.busy := true;
    next_input.kind := OP_SWEEP;
    next_input.bucket := sweep_bucket;
    sweep_pending := false;
  endif;

  -- registers load
  h2 := h1;
  undefine h1;
  h1.busy := r.op.busy;
  if r.op.busy then
    h1.bucket := r.op.bucket;
    h1.data := r.data;
  endif;
  r := next_r;
  output := reading;
  reading := next_read;
  input := next_input;
  held := next_held;

  if !sweep_pending then
    undefine sweep_wait;
  endif;

  -- clear is busy until its last write has landed
  if clear_busy & all_cleared() & !clear_in_flight() then
    clear_busy := false;
  endif;

  drop_dead_values();
end;

startstate "cleared"
begin
  for b : bucket_t do
    empty_set(table[b]);
    empty_set(reference[b]);
    clear_issued[b] := true;
  endfor;

  idle_op(input);
  undefine reading;
  reading.op.busy := false;
  undefine output;
  output.op.busy := false;
  undefine r;
  r.op.busy := false;
  undefine h1;
  h1.busy := false;
  undefine h2;
  h2.busy := false;

  idle_op(held);
  refused_for_sweep := false;
  next_seq := 0;
  expect_seq := 0;
  sweep_pending := false;
  undefine sweep_bucket;
  for b : bucket_t do
    sweep_bucket := b;
  endfor;
  undefine sweep_wait;
  clear_busy := false;
end;

-- Every rule but the three requests at the end is one clock edge.  A probe
-- refused for a sweep op is offered again unchanged in the next cycle.
ruleset b : bucket_t; t : tag_t do
rule "probe"
  !clear_busy & !held.busy
==>
var
  probe : op_t;
begin
  undefine probe;
  probe.busy := true;
  probe.kind := OP_PROBE;
  probe.bucket := b;
  probe.tag := t;
  edge(probe);
end;
endruleset;

rule "held probe"
  !clear_busy & held.busy
==>
begin
  edge(held);
end;

rule "no probe"
  !clear_busy & !held.busy
==>
var
  none : op_t;
begin
  idle_op(none);
  edge(none);
end;

ruleset b : bucket_t do
rule "clear op"
  clear_busy & !clear_issued[b]
==>
var
  op : op_t;
begin
  undefine op;
  op.busy := true;
  op.kind := OP_CLEAR;
  op.bucket := b;
  edge(op);
end;
endruleset;

rule "clear drain"
  clear_busy & all_cleared()
==>
var
  none : op_t;
begin
  idle_op(none);
  edge(none);
end;

-- Requests between two edges, seen by the next edge.  The time base ticks
-- only while no op is between the input register and r.  An op takes its time
-- in its compare cycle and a forwarded bucket carries stamps, not ages, so a
-- tick between two colliding ops cannot change which source is right.
rule "time tick"
  !input.busy & !reading.op.busy & !output.op.busy & !r.op.busy
==>
begin
  for c : bucket_t do
    age_set(table[c]);
    age_set(reference[c]);
  endfor;
end;

rule "sweep request"
  SWEEP_OPS & !sweep_pending & !clear_busy
==>
var
  next : bucket_t;
begin
  for b : bucket_t do
    if b != sweep_bucket then
      next := b;
    endif;
  endfor;
  sweep_bucket := next;
  sweep_pending := true;
  sweep_wait := 0;
end;

rule "clear request"
  CLEAR_OPS & !clear_busy
==>
begin
  clear_busy := true;
  for b : bucket_t do
    clear_issued[b] := false;
  endfor;
end;

invariant "ebr matches the reference once written"
  forall b : bucket_t do
    holds(r.op.busy, r.op.bucket, b) | same_set(table[b], reference[b])
  endforall;
