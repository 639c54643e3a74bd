-- A frame is a START word and an END word.  A lane holds at most FRAMES
-- frames, the open one included, and takes no START while it holds FRAMES
-- frames that are all closed.

const
  FRAMES  : 2;
  MAX_OUT : 3;
  FIFO    : 2;

  -- variants that must fail
  STALE_DROP     : true;   -- a lane drops the results of probes issued before its reset
  RESET_DRAINS   : true;   -- a lane reset waits for the end of its bursts
  RESET_UNSEEN   : true;   -- and until the arbiters see its requests low
  PER_PORT_ORDER : true;   -- each port reader takes its own oldest frame
  CUT_ALL        : true;   -- a transmit reset counts every frame it discards

  -- Three runs split the interleavings: lane resets with the transmit side
  -- reduced to one event per frame, the transmit side with frames from one
  -- lane and no lane resets, and a run in which one port's bursts never end
  -- and the other port must still drain.
  LANE_RESET     : true;
  TRANSMIT       : false;
  ONE_LANE       : false;
  FROZEN_PORT    : false;

type
  lane_t  : scalarset(2);
  port_t  : scalarset(2);
  index_t : 0..FRAMES-1;
  count_t : 0..FRAMES;
  out_t   : 0..MAX_OUT;
  fill_t  : 0..FIFO;

  stage_t  : enum { OPEN, PROBE, WAIT, FORWARD };
  take_t   : enum { PENDING, TAKING, DONE };
  mode_t   : enum { RUNNING, DRAINING, HELD };
  reader_t : enum { IDLE, GRANTED, STREAMING };
  slot_t   : enum { EMPTY, RESERVED, WRITING, STORED, DISCARD };
  word_t   : enum { START, FINISH };

  frame_t : record
    stage  : stage_t;
    port   : array [port_t] of take_t;
  end;

  reader_state_t : record
    state : reader_t;
    entry : index_t;
  end;

  lane_state_t : record
    mode   : mode_t;
    soft   : boolean;
    count  : count_t;
    frame  : array [index_t] of frame_t;
    stale  : out_t;
    reader : array [port_t] of reader_state_t;
  end;

  -- queue of one frame, its reader and the transmit side
  port_state_t : record
    seen    : array [lane_t] of boolean;
    slot    : slot_t;
    owner   : lane_t;
    handed  : boolean;
    last    : lane_t;
    hold    : boolean;
    fill    : fill_t;
    fifo    : array [0..FIFO-1] of word_t;
    sending : boolean;
  end;

var
  lane     : array [lane_t] of lane_state_t;
  in_table : array [lane_t] of out_t;
  port     : array [port_t] of port_state_t;
  frozen   : port_t;
  sender   : lane_t;

function waiting(l : lane_t) : out_t;
var
  n : out_t;
begin
  n := 0;
  for i : index_t do
    if i < lane[l].count then
      if lane[l].frame[i].stage = WAIT then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- the frame a lane offers to port p, or FRAMES for none
function offered(l : lane_t; p : port_t) : count_t;
begin
  for i : index_t do
    if i < lane[l].count then
      if lane[l].frame[i].stage = FORWARD then
        if lane[l].frame[i].port[p] = PENDING then
          return i;
        endif;
        if !PER_PORT_ORDER & lane[l].frame[i].port[p] = TAKING then
          return FRAMES;
        endif;
        if !PER_PORT_ORDER then
          for q : port_t do
            if lane[l].frame[i].port[q] != DONE then
              return FRAMES;
            endif;
          endfor;
        endif;
      endif;
    endif;
  endfor;
  return FRAMES;
end;

function requesting(l : lane_t; p : port_t) : boolean;
begin
  return lane[l].mode = RUNNING
       & lane[l].reader[p].state = IDLE
       & offered(l, p) < FRAMES;
end;

-- One req_last serves both ports, so a lane whose two readers wait on
-- different frames raises one request at a time, the one for port turn.
function request(l : lane_t; p : port_t; turn : port_t) : boolean;
begin
  if !requesting(l, p) then
    return false;
  endif;
  if p = turn then
    return true;
  endif;
  for q : port_t do
    if offered(l, q) != offered(l, p) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_frame(var f : frame_t);
begin
  undefine f;
end;

-- A frame leaves the lane and its buffer space is freed.  Later frames move
-- down one place, and the readers follow them.
procedure remove_frame(l : lane_t; i : index_t);
begin
  assert i < lane[l].count "frame freed twice";
  if lane[l].frame[i].stage = FORWARD then
    for p : port_t do
      assert lane[l].frame[i].port[p] = DONE "frame freed before every port took or refused it";
    endfor;
  endif;
  for p : port_t do
    if lane[l].reader[p].state != IDLE then
      assert lane[l].reader[p].entry != i "frame freed under a running burst";
      if lane[l].reader[p].entry > i then
        lane[l].reader[p].entry := lane[l].reader[p].entry - 1;
      endif;
    endif;
  endfor;
  for j : index_t do
    if j >= i & j + 1 < lane[l].count then
      lane[l].frame[j] := lane[l].frame[j + 1];
    endif;
  endfor;
  lane[l].count := lane[l].count - 1;
  clear_frame(lane[l].frame[lane[l].count]);
end;

procedure finish_port(l : lane_t; i : index_t; p : port_t);
var
  all_done : boolean;
begin
  lane[l].frame[i].port[p] := DONE;
  all_done := true;
  for q : port_t do
    if lane[l].frame[i].port[q] != DONE then
      all_done := false;
    endif;
  endfor;
  if all_done then
    remove_frame(l, i);
  endif;
end;

procedure idle_reader(var r : reader_state_t);
begin
  undefine r;
  r.state := IDLE;
end;

-- The result at the head of the lane's results: a stale one is dropped and
-- frame is FRAMES, otherwise frame is the oldest frame waiting for it.
procedure take_result(l : lane_t; var frame : count_t);
begin
  in_table[l] := in_table[l] - 1;
  frame := FRAMES;
  if lane[l].stale > 0 then
    lane[l].stale := lane[l].stale - 1;
    return;
  endif;

  for j : index_t do
    if frame = FRAMES & j < lane[l].count then
      if lane[l].frame[j].stage = WAIT then
        frame := j;
      endif;
    endif;
  endfor;
  if frame = FRAMES then
    error "result with no frame waiting for it";
  endif;
  assert in_table[l] + 1 = waiting(l) "result belongs to a frame other than the oldest waiting one";
end;

startstate "reset"
begin
  for l : lane_t do
    lane[l].mode := RUNNING;
    lane[l].soft := false;
    lane[l].count := 0;
    for i : index_t do
      clear_frame(lane[l].frame[i]);
    endfor;
    lane[l].stale := 0;
    for p : port_t do
      idle_reader(lane[l].reader[p]);
    endfor;
    in_table[l] := 0;
    sender := l;
  endfor;
  if !ONE_LANE then
    undefine sender;
  endif;

  for p : port_t do
    undefine port[p];
    for l : lane_t do
      port[p].seen[l] := false;
    endfor;
    port[p].slot := EMPTY;
    port[p].handed := false;
    for l : lane_t do
      port[p].last := l;
    endfor;
    port[p].hold := false;
    port[p].fill := 0;
    port[p].sending := false;
    frozen := p;
  endfor;
  if !FROZEN_PORT then
    undefine frozen;
  endif;
end;

ruleset l : lane_t do

  -- intake
  rule "frame starts"
    (ONE_LANE -> l = sender)
    & lane[l].mode = RUNNING
    & (lane[l].count < FRAMES
       | lane[l].frame[lane[l].count - 1].stage = OPEN)
  ==>
  begin
    -- a START with a frame open ends that frame as partial
    if lane[l].count > 0 then
      if lane[l].frame[lane[l].count - 1].stage = OPEN then
        remove_frame(l, lane[l].count - 1);
      endif;
    endif;
    clear_frame(lane[l].frame[lane[l].count]);
    lane[l].frame[lane[l].count].stage := OPEN;
    lane[l].count := lane[l].count + 1;
  end;

  rule "frame ends good"
    lane[l].count > 0
    & lane[l].frame[lane[l].count - 1].stage = OPEN
  ==>
  begin
    lane[l].frame[lane[l].count - 1].stage := PROBE;
  end;

  -- a bad end, a runt or oversize frame, or the tap clock lost
  rule "open frame discarded"
    lane[l].count > 0
    & lane[l].frame[lane[l].count - 1].stage = OPEN
  ==>
  begin
    remove_frame(l, lane[l].count - 1);
  end;

  -- probe handshake, oldest frame first
  rule "probe accepted"
    lane[l].mode = RUNNING
    & lane[l].stale + waiting(l) < MAX_OUT
    & exists i : index_t do
        i < lane[l].count & lane[l].frame[i].stage = PROBE
      endexists
  ==>
  var
    done : boolean;
  begin
    done := false;
    for i : index_t do
      if !done & i < lane[l].count then
        if lane[l].frame[i].stage = PROBE then
          lane[l].frame[i].stage := WAIT;
          done := true;
        endif;
      endif;
    endfor;
    in_table[l] := in_table[l] + 1;
  end;

  -- Results return in issue order.  A hit frees the frame.  A miss goes to
  -- the ports in the egress map, read when the result arrives.  A miss with
  -- no port to go to stands for a map of 0 and for a frame that found no room
  -- in the buffer at its START.
  rule "result hit"
    in_table[l] > 0
  ==>
  var
    i : count_t;
  begin
    take_result(l, i);
    if i < FRAMES then
      remove_frame(l, i);
    endif;
  end;

  rule "result miss, no port"
    in_table[l] > 0
  ==>
  var
    i : count_t;
  begin
    take_result(l, i);
    if i < FRAMES then
      remove_frame(l, i);
    endif;
  end;

  ruleset p : port_t; both : boolean do
  rule "result miss"
    in_table[l] > 0
  ==>
  var
    i : count_t;
  begin
    take_result(l, i);
    if i < FRAMES then
      lane[l].frame[i].stage := FORWARD;
      for q : port_t do
        if q = p | both then
          lane[l].frame[i].port[q] := PENDING;
        else
          lane[l].frame[i].port[q] := DONE;
        endif;
      endfor;
    endif;
  end;
  endruleset;

  -- lane soft reset
  rule "soft reset set"
    LANE_RESET & !lane[l].soft
  ==>
  begin
    lane[l].soft := true;
    if lane[l].mode = RUNNING then
      lane[l].mode := DRAINING;
      if lane[l].count > 0 then
        if lane[l].frame[lane[l].count - 1].stage = OPEN then
          remove_frame(l, lane[l].count - 1);
        endif;
      endif;
      if STALE_DROP then
        lane[l].stale := lane[l].stale + waiting(l);
      endif;
    endif;
  end;

  rule "soft reset cleared"
    lane[l].soft
  ==>
  begin
    lane[l].soft := false;
    if lane[l].mode = HELD then
      lane[l].mode := RUNNING;
    endif;
  end;

  rule "buffer reset"
    lane[l].mode = DRAINING
    & (RESET_DRAINS -> forall p : port_t do lane[l].reader[p].state = IDLE endforall)
    & (RESET_UNSEEN -> forall p : port_t do !port[p].seen[l] endforall)
  ==>
  begin
    for i : index_t do
      clear_frame(lane[l].frame[i]);
    endfor;
    lane[l].count := 0;
    for p : port_t do
      idle_reader(lane[l].reader[p]);
    endfor;
    if lane[l].soft then
      lane[l].mode := HELD;
    else
      lane[l].mode := RUNNING;
    endif;
  end;

  -- Both arbiters work from one registered copy of the requests, which lags
  -- the lane's own.
  ruleset turn : port_t do
  rule "requests registered"
    exists p : port_t do port[p].seen[l] != request(l, p, turn) endexists
  ==>
  begin
    for p : port_t do
      port[p].seen[l] := request(l, p, turn);
    endfor;
  end;
  endruleset;

  -- port reader bursts
  ruleset p : port_t do
  rule "burst start"
    lane[l].reader[p].state = GRANTED
  ==>
  var
    i : index_t;
  begin
    i := lane[l].reader[p].entry;
    assert i < lane[l].count "burst of a freed frame";
    assert lane[l].frame[i].stage = FORWARD & lane[l].frame[i].port[p] = TAKING
      "burst of a frame not granted to this port";
    for j : index_t do
      if j < i then
        if lane[l].frame[j].stage = FORWARD then
          assert lane[l].frame[j].port[p] = DONE "port takes a lane's frames out of arrival order";
        endif;
      endif;
    endfor;

    if port[p].slot != RESERVED | port[p].owner != l then
      error "START word reached a queue that did not reserve it";
    endif;
    port[p].slot := WRITING;
    lane[l].reader[p].state := STREAMING;
  end;

  rule "burst end"
    lane[l].reader[p].state = STREAMING
    & !(FROZEN_PORT & p = frozen)
  ==>
  var
    i : index_t;
  begin
    i := lane[l].reader[p].entry;
    assert i < lane[l].count "burst of a freed frame";
    assert lane[l].frame[i].port[p] = TAKING "burst of a frame not granted to this port";

    if (port[p].slot != WRITING & port[p].slot != DISCARD) | port[p].owner != l then
      error "END word reached a queue that was not writing this lane's frame";
    endif;
    if port[p].slot = WRITING then
      port[p].slot := STORED;
    else
      port[p].slot := EMPTY;
      undefine port[p].owner;
    endif;

    idle_reader(lane[l].reader[p]);
    finish_port(l, i, p);
  end;
  endruleset;

endruleset;

ruleset p : port_t do

  -- Round robin over the registered requests.  The queue accepts or refuses
  -- in the grant cycle, refusing when it is full or its link is down.  The
  -- arbiter does not grant the lane again until a new copy of its request.
  -- The lane takes every grant, in a reset drain too.
  ruleset l : lane_t; accept : boolean do
  rule "grant"
    port[p].slot != RESERVED & port[p].slot != WRITING & port[p].slot != DISCARD
    & port[p].seen[l]
    & forall k : lane_t do
        (k != l & port[p].seen[k]) -> port[p].last = k
      endforall
  ==>
  var
    i : index_t;
  begin
    if lane[l].reader[p].state != IDLE | offered(l, p) = FRAMES then
      error "grant reached a lane with no frame waiting for that port";
    endif;
    i := offered(l, p);
    port[p].seen[l] := false;
    port[p].last := l;
    if accept & port[p].slot = EMPTY then
      port[p].slot := RESERVED;
      port[p].owner := l;
      lane[l].frame[i].port[p] := TAKING;
      lane[l].reader[p].state := GRANTED;
      lane[l].reader[p].entry := i;
    else
      finish_port(l, i, p);
    endif;
  end;
  endruleset;

  rule "frame sent"
    !TRANSMIT & port[p].slot = STORED
  ==>
  begin
    port[p].slot := EMPTY;
    undefine port[p].owner;
  end;

  -- queue reader into the transmit fifo, cut-through once START is stored
  rule "hand over start"
    TRANSMIT & !port[p].hold & !port[p].handed & port[p].fill < FIFO
    & (port[p].slot = WRITING | port[p].slot = STORED)
  ==>
  begin
    port[p].fifo[port[p].fill] := START;
    port[p].fill := port[p].fill + 1;
    port[p].handed := true;
  end;

  rule "hand over end"
    TRANSMIT & !port[p].hold & port[p].handed & port[p].fill < FIFO
    & port[p].slot = STORED
  ==>
  begin
    port[p].fifo[port[p].fill] := FINISH;
    port[p].fill := port[p].fill + 1;
    port[p].handed := false;
    port[p].slot := EMPTY;
    undefine port[p].owner;
  end;

  -- transmit mac
  rule "mac takes a word"
    port[p].fill > 0
  ==>
  begin
    switch port[p].fifo[0]
    case START:
      if port[p].sending then
        error "START word inside a frame on the wire";
      endif;
      port[p].sending := true;
    case FINISH:
      if !port[p].sending then
        error "END word with no frame on the wire";
      endif;
      port[p].sending := false;
    endswitch;
    for k : 0..FIFO-2 do
      if k + 1 < port[p].fill then
        port[p].fifo[k] := port[p].fifo[k + 1];
      else
        undefine port[p].fifo[k];
      endif;
    endfor;
    undefine port[p].fifo[FIFO - 1];
    port[p].fill := port[p].fill - 1;
  end;

  -- Transmit reset: the transmit fifo is emptied, a frame on the wire ends
  -- with TX_ER, and the queue drops the rest of a frame it was handing over.
  rule "transmit reset set"
    TRANSMIT & !port[p].hold
  ==>
  var
    lost    : 0..FIFO + 1;
    counted : 0..FIFO + 1;
  begin
    lost := 0;
    if port[p].sending then
      lost := lost + 1;
    endif;
    for k : 0..FIFO-1 do
      if k < port[p].fill then
        if port[p].fifo[k] = START then
          lost := lost + 1;
        endif;
      endif;
    endfor;

    counted := 0;
    if port[p].handed then
      counted := 1;
      port[p].handed := false;
      if port[p].slot = WRITING then
        port[p].slot := DISCARD;
      else
        port[p].slot := EMPTY;
        undefine port[p].owner;
      endif;
    endif;
    if CUT_ALL then
      counted := lost;
    endif;
    assert lost = counted "transmit reset discarded a frame that no counter records";

    port[p].hold := true;
    port[p].fill := 0;
    undefine port[p].fifo;
    port[p].sending := false;
  end;

  rule "transmit reset cleared"
    port[p].hold
  ==>
  begin
    port[p].hold := false;
  end;

endruleset;

-- while draining, the results of every waiting frame are already counted stale
invariant "results in flight match the lane's count"
  STALE_DROP -> forall l : lane_t do
    (lane[l].mode = DRAINING -> in_table[l] = lane[l].stale)
    & (lane[l].mode != DRAINING -> in_table[l] = lane[l].stale + waiting(l))
  endforall;

invariant "a lane holds a port only for a frame granted to that port"
  forall l : lane_t do forall p : port_t do
    lane[l].reader[p].state != IDLE ->
      (lane[l].reader[p].entry < lane[l].count
       & lane[l].frame[lane[l].reader[p].entry].port[p] = TAKING)
  endforall endforall;

-- the queue's write side belongs to one lane reader from grant to END, and
-- the words of a burst come without a gap
invariant "a queue being written has its lane's burst running"
  forall p : port_t do
    (port[p].slot = RESERVED -> lane[port[p].owner].reader[p].state = GRANTED)
    & ((port[p].slot = WRITING | port[p].slot = DISCARD)
       -> lane[port[p].owner].reader[p].state = STREAMING)
  endforall;

liveness "every lane and port can go idle"
  FROZEN_PORT
  | forall l : lane_t do lane[l].count = 0 & lane[l].mode != DRAINING endforall
  & forall p : port_t do port[p].slot = EMPTY & port[p].fill = 0 & !port[p].sending endforall;

liveness "the free port drains while the other is stuck"
  !FROZEN_PORT
  | forall l : lane_t do forall i : index_t do
      i < lane[l].count -> lane[l].frame[i].stage != FORWARD
                           | forall p : port_t do p = frozen | lane[l].frame[i].port[p] = DONE endforall
    endforall endforall;
