-- ===========================================================================
-- rx_pipeline.m
-- Receive resequencer pipeline, cycle level
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  SEQ_SPACE   : 8;
  HALF        : 4;
  WINDOW      : 3;
  LINK_COUNT  : 2;
  POOL_SIZE   : 3;
  CHUNK_LIMIT : 3;
  MRRU        : 128;
  NEXT        : 0;
  NO_LINK     : LINK_COUNT;

type
  seq_t    : 0..SEQ_SPACE-1;
  link_t   : 0..LINK_COUNT-1;
  slot_t   : 0..WINDOW-1;
  part_t   : 0..1;
  count_t  : 0..POOL_SIZE;
  chunk_t  : scalarset(POOL_SIZE);
  length_t : enum { SHORT, LONG };
  sync_t   : enum { UNSYNC, HUNTING, RUNNING };
  action_t : enum { WAIT, DROP, STORE, START, LOSS };
  stage_t  : enum { IDLE, PAYLOAD, P2, P3 };

  fragment_t : record
    seq : seq_t;
    b   : boolean;
    e   : boolean;
    len : length_t;
  end;

  slot_rec_t : record
    valid : boolean;
    seq   : seq_t;
    b     : boolean;
    e     : boolean;
    len   : length_t;
    chunk : array [part_t] of chunk_t;
  end;

  chunk_rec_t : record
    held    : boolean;
    written : boolean;
    seq     : seq_t;
    part    : part_t;
  end;

var
  state    : sync_t;
  head     : seq_t;
  slot     : array [slot_t] of slot_rec_t;
  held     : count_t;
  latest   : array [link_t] of seq_t;
  valid    : array [link_t] of boolean;
  chunk    : array [chunk_t] of chunk_rec_t;

  -- Enabled links are 0 to links - 1, fixed from start-up
  links    : 1..LINK_COUNT;

  line     : array [link_t] of record
               full : boolean;
               frag : fragment_t;
             end;
  open     : boolean;

  -- The peer may stop for good only in the runs that check settling
  stopping : boolean;
  quiet    : boolean;

  parser   : record
               stage    : stage_t;
               link     : link_t;
               frag     : fragment_t;
               taken    : 0..2;
               chunk    : array [part_t] of chunk_t;
               decision : action_t;
             end;

  -- Window changed by any source in the last cycle
  changed  : boolean;

  minimum  : record
               step  : 0..3;
               ready : boolean;
               value : seq_t;
             end;

  output   : record
               active : boolean;
               offset : slot_t;
               part   : part_t;
             end;

-- ---------------------------------------------------------------------------
-- Serial arithmetic and sizes
-- ---------------------------------------------------------------------------

function distance(first : seq_t; second : seq_t) : seq_t;
begin
  return (second + SEQ_SPACE - first) % SEQ_SPACE;
end;

function precedes(a : seq_t; b : seq_t) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF;
end;

function plus(a : seq_t; n : 0..SEQ_SPACE) : seq_t;
begin
  return (a + n) % SEQ_SPACE;
end;

function slot_of(s : seq_t) : slot_t;
begin
  return s % WINDOW;
end;

function chunks_of(len : length_t) : 1..2;
begin
  if len = SHORT then return 1; else return 2; end;
end;

function bytes_of(len : length_t) : 0..MRRU*2;
begin
  if len = SHORT then return 32; else return 65; end;
end;

function free_chunks() : count_t;
var n : count_t;
begin
  n := 0;
  for c : chunk_t do
    if !chunk[c].held then n := n + 1; end;
  end;
  return n;
end;

-- ---------------------------------------------------------------------------
-- Window state
-- ---------------------------------------------------------------------------

procedure clear_slot(i : slot_t);
begin
  undefine slot[i];
  slot[i].valid := false;
end;

procedure free_chunk(c : chunk_t);
begin
  assert chunk[c].held "free of a chunk that is not held";
  undefine chunk[c];
  chunk[c].held := false;
end;

procedure discard_slot(i : slot_t);
begin
  for p : part_t do
    if !isundefined(slot[i].chunk[p]) then
      free_chunk(slot[i].chunk[p]);
      held := held - 1;
    end;
  end;
  clear_slot(i);
end;

procedure note_latest(l : link_t; s : seq_t);
begin
  if state != UNSYNC & !precedes(s, head) then
    latest[l] := s;
    valid[l] := true;
  else
    undefine latest[l];
    valid[l] := false;
  end;
end;

-- Links behind the head are cleared every cycle. The design sweeps them with
-- the minimum pipeline, once per bundle every 64 cycles, far inside the 2^23
-- head advances that a stale value needs to wrap.
procedure age_links();
begin
  if state != UNSYNC then
    for l : link_t do
      if valid[l] then
        if precedes(latest[l], head) then
          undefine latest[l];
          valid[l] := false;
        end;
      end;
    end;
  end;
end;

function head_packet() : 0..WINDOW;
var i : slot_t;
begin
  if state != RUNNING then return 0; end;
  for k : 0..WINDOW-1 do
    i := slot_of(plus(head, k));
    if !slot[i].valid then return 0; end;
    if k = 0 & !slot[i].b then return 0; end;
    if slot[i].e then return k + 1; end;
  end;
  return 0;
end;

function head_busy() : boolean;
begin
  return head_packet() > 0 | output.active;
end;

procedure loss_step();
begin
  assert state != UNSYNC "loss step on an unsynchronized bundle";
  assert !head_busy() "loss step on a complete head packet";
  if slot[slot_of(head)].valid then discard_slot(slot_of(head)); end;
  head := plus(head, 1);
  state := HUNTING;
end;

-- First empty slot at or after the head, or H + WINDOW when every slot is full
function gap() : seq_t;
begin
  for k : 0..WINDOW-1 do
    if !slot[slot_of(plus(head, k))].valid then return plus(head, k); end;
  end;
  return plus(head, WINDOW);
end;

-- ---------------------------------------------------------------------------
-- Arrival decision, read in P2 and applied in P3
-- ---------------------------------------------------------------------------

function decide(f : fragment_t) : action_t;
var d : seq_t;
begin
  if state = UNSYNC then
    if f.b then return START; else return DROP; end;
  end;

  d := distance(head, f.seq);
  if d >= HALF then return DROP; end;
  if d < WINDOW & slot[slot_of(f.seq)].valid then return DROP; end;
  if d < WINDOW & held + chunks_of(f.len) <= CHUNK_LIMIT then return STORE; end;

  if head_busy() then return WAIT; end;
  return LOSS;
end;

procedure clear_parser();
begin
  undefine parser;
  parser.stage := IDLE;
  parser.taken := 0;
end;

procedure store(f : fragment_t);
var i : slot_t;
begin
  i := slot_of(f.seq);
  slot[i].valid := true;
  slot[i].seq := f.seq;
  slot[i].b := f.b;
  slot[i].e := f.e;
  slot[i].len := f.len;
  for p : part_t do
    if p < parser.taken then
      slot[i].chunk[p] := parser.chunk[p];
      held := held + 1;
    end;
  end;
  clear_parser();
end;

function in_flight(s : seq_t) : boolean;
begin
  if parser.stage != IDLE & parser.frag.seq = s then return true; end;
  return exists l : link_t do line[l].full & line[l].frag.seq = s end;
end;

-- ---------------------------------------------------------------------------
-- Peer and links
-- ---------------------------------------------------------------------------

-- Sequences are kept relative to the peer's next sequence (NEXT), so each
-- send moves every sequence in the state down by one.
procedure shift_all();
var old : array [slot_t] of slot_rec_t;
begin
  if state != UNSYNC then head := plus(head, SEQ_SPACE - 1); end;

  old := slot;
  for i : slot_t do
    slot[(i + WINDOW - 1) % WINDOW] := old[i];
    if old[i].valid then
      slot[(i + WINDOW - 1) % WINDOW].seq := plus(old[i].seq, SEQ_SPACE - 1);
    end;
  end;

  for c : chunk_t do
    if chunk[c].held then chunk[c].seq := plus(chunk[c].seq, SEQ_SPACE - 1); end;
  end;

  for l : link_t do
    if valid[l] then latest[l] := plus(latest[l], SEQ_SPACE - 1); end;
    if line[l].full then line[l].frag.seq := plus(line[l].frag.seq, SEQ_SPACE - 1); end;
  end;

  if parser.stage != IDLE then
    parser.frag.seq := plus(parser.frag.seq, SEQ_SPACE - 1);
  end;

  if minimum.ready then minimum.value := plus(minimum.value, SEQ_SPACE - 1); end;
end;

function spread_ok() : boolean;
begin
  if state != UNSYNC & distance(head, NEXT) >= HALF then return false; end;
  if parser.stage != IDLE & distance(parser.frag.seq, NEXT) >= HALF - 1 then
    return false;
  end;
  return forall l : link_t do
    !line[l].full | distance(line[l].frag.seq, NEXT) < HALF - 1
  end;
end;

ruleset l : link_t; last : boolean; len : length_t do
  rule "peer sends a fragment"
    !quiet & l < links & !line[l].full & spread_ok() & (last | !open)
  ==>
  begin
    line[l].full := true;
    line[l].frag.seq := NEXT;
    line[l].frag.b := !open;
    line[l].frag.e := last;
    line[l].frag.len := len;
    open := !last;
    shift_all();
  end;
end;

-- The peer ends its traffic between packets and sends nothing more
rule "peer stops"
  stopping & !quiet & !open
==>
begin
  quiet := true;
end;

ruleset l : link_t do
  rule "link loses a fragment"
    line[l].full
  ==>
  begin
    undefine line[l];
    line[l].full := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- One core clock cycle
-- ---------------------------------------------------------------------------

-- Inputs: the link whose header reaches the parser (NO_LINK for none), a
-- payload beat from the receive FIFO, and tm_rx_ ready.
ruleset take : 0..LINK_COUNT; beat : boolean; ready : boolean do
  rule "clock"
    (take = NO_LINK | (line[take].full & parser.stage = IDLE))
  ==>
  var
    count      : 0..WINDOW;
    bytes      : 0..WINDOW*65;
    s          : seq_t;
    i          : slot_t;
    c          : chunk_t;
    found      : boolean;
    resequence : boolean;
    fresh      : action_t;
    p2_action  : action_t;
    p2_read    : boolean;
    pool_step  : boolean;
    minimum_in : boolean;
    minimum_at : seq_t;
    did_change : boolean;
  begin
    did_change := false;

    -- Reads at the start of the cycle
    p2_read := parser.stage = P2;
    if p2_read then
      p2_action := decide(parser.frag);
    end;

    pool_step := parser.stage = PAYLOAD & beat & free_chunks() = 0 & !head_busy();

    minimum_in := minimum.step = 0 & state != UNSYNC
                  & (forall l : link_t do l >= links | valid[l] end);
    if minimum_in then
      minimum_at := latest[0];
      if links = 2 then
        if precedes(latest[1], latest[0]) then minimum_at := latest[1]; end;
      end;
    end;

    -- Reassembler: priority 1
    resequence := false;
    if state = HUNTING & slot[slot_of(head)].valid then
      resequence := true;
      if slot[slot_of(head)].b then
        state := RUNNING;
      else
        discard_slot(slot_of(head));
        head := plus(head, 1);
      end;
    elsif output.active then
      if ready then
        count := head_packet();
        assert count > 0 "packet changed while being sent";
        s := plus(head, output.offset);
        i := slot_of(s);
        c := slot[i].chunk[output.part];
        assert chunk[c].held & chunk[c].written & chunk[c].seq = s
               & chunk[c].part = output.part "tm_rx_ read a chunk not yet written";
        free_chunk(c);
        held := held - 1;
        undefine slot[i].chunk[output.part];
        if output.part + 1 < chunks_of(slot[i].len) then
          output.part := output.part + 1;
        elsif output.offset + 1 < count then
          output.offset := output.offset + 1;
          output.part := 0;
        else
          resequence := true;
          for k : 0..WINDOW-1 do
            if k < count then clear_slot(slot_of(plus(head, k))); end;
          end;
          head := plus(s, 1);
          undefine output;
          output.active := false;
        end;
      end;
    elsif head_packet() > 0 then
      count := head_packet();
      bytes := 0;
      for k : 0..WINDOW-1 do
        if k < count then bytes := bytes + bytes_of(slot[slot_of(plus(head, k))].len); end;
      end;
      if bytes > MRRU then
        resequence := true;
        for k : 0..WINDOW-1 do
          if k < count then discard_slot(slot_of(plus(head, k))); end;
        end;
        head := plus(head, count);
      else
        output.active := true;
        output.offset := 0;
        output.part := 0;
      end;
    end;
    did_change := resequence;

    -- Parser: priority 2
    if parser.stage = P3 then
      if parser.decision = WAIT | resequence | changed then
        -- Lost arbitration, waited, or read a window that changed since P2
        parser.stage := P2;
      else
        fresh := decide(parser.frag);
        assert fresh = parser.decision "P3 applied a decision made on stale window state";
        did_change := true;
        switch parser.decision
        case DROP:
          note_latest(parser.link, parser.frag.seq);
          for p : part_t do
            if p < parser.taken then free_chunk(parser.chunk[p]); end;
          end;
          clear_parser();
        case START:
          state := RUNNING;
          head := parser.frag.seq;
          note_latest(parser.link, parser.frag.seq);
          store(parser.frag);
        case STORE:
          note_latest(parser.link, parser.frag.seq);
          store(parser.frag);
        case LOSS:
          loss_step();
          parser.stage := P2;
        endswitch;
      end;
    elsif parser.stage = PAYLOAD & beat then
      if free_chunks() > 0 then
        found := false;
        for k : chunk_t do
          if !found & !chunk[k].held then c := k; found := true; end;
        end;
        chunk[c].held := true;
        chunk[c].written := true;
        chunk[c].seq := parser.frag.seq;
        chunk[c].part := parser.taken;
        parser.chunk[parser.taken] := c;
        parser.taken := parser.taken + 1;
        if parser.taken = chunks_of(parser.frag.len) then
          parser.stage := P2;
        end;
      elsif pool_step & !resequence then
        -- Pool rule while the payload waits for a chunk
        assert held > 0 "pool empty with no chunk in the window";
        loss_step();
        did_change := true;
      end;
    end;

    -- Minimum pipeline C4: priority 3
    if minimum.step = 3 & minimum.ready & !did_change then
      if state != UNSYNC & precedes(gap(), minimum.value) & !head_busy() then
        assert !in_flight(gap()) "fragment declared lost while still to come";
        cover "minimum rule discards a stored fragment" slot[slot_of(head)].valid;
        loss_step();
        did_change := true;
      end;
    end;

    -- Minimum pipeline C1 capture
    if minimum.step = 3 then
      undefine minimum;
      minimum.step := 0;
      minimum.ready := false;
    else
      if minimum.step = 0 & minimum_in then
        minimum.ready := true;
        minimum.value := minimum_at;
      end;
      minimum.step := minimum.step + 1;
    end;

    -- P2 to P3 and header to the payload stage
    if parser.stage = P2 & p2_read then
      parser.stage := P3;
      parser.decision := p2_action;
    end;
    if take != NO_LINK then
      parser.stage := PAYLOAD;
      parser.link := take;
      parser.frag := line[take].frag;
      parser.taken := 0;
      undefine line[take];
      line[take].full := false;
    end;

    age_links();
    changed := did_change;
  end;
end;

ruleset count : 1..LINK_COUNT; stop : boolean do
  startstate "idle"
  begin
    state := UNSYNC;
    undefine head;
    for i : slot_t do clear_slot(i); end;
    held := 0;
    for l : link_t do
      undefine latest[l];
      valid[l] := false;
      undefine line[l];
      line[l].full := false;
    end;
    for c : chunk_t do
      undefine chunk[c];
      chunk[c].held := false;
    end;
    links := count;
    open := false;
    stopping := stop;
    quiet := false;
    clear_parser();
    changed := false;
    undefine minimum;
    minimum.step := 0;
    minimum.ready := false;
    undefine output;
    output.active := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function references(c : chunk_t) : 0..WINDOW*2+2;
var n : 0..WINDOW*2+2;
begin
  n := 0;
  for i : slot_t do for p : part_t do
    if slot[i].valid & !isundefined(slot[i].chunk[p]) then
      if slot[i].chunk[p] = c then n := n + 1; end;
    end;
  end; end;
  if parser.stage != IDLE then
    for p : part_t do
      if p < parser.taken then
        if parser.chunk[p] = c then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function listed() : 0..WINDOW*2;
var n : 0..WINDOW*2;
begin
  n := 0;
  for i : slot_t do for p : part_t do
    if slot[i].valid & !isundefined(slot[i].chunk[p]) then n := n + 1; end;
  end; end;
  return n;
end;

invariant "chunk held by exactly one fragment"
  forall c : chunk_t do
    (chunk[c].held & references(c) = 1) | (!chunk[c].held & references(c) = 0)
  end;

invariant "held count matches the slots"
  held = listed() & held <= CHUNK_LIMIT;

invariant "slot sequence inside the window"
  forall i : slot_t do
    !slot[i].valid |
    (state != UNSYNC & slot_of(slot[i].seq) = i & distance(head, slot[i].seq) < WINDOW)
  end;

invariant "running head starts a packet"
  state != RUNNING | !slot[slot_of(head)].valid | slot[slot_of(head)].b;

-- A peer half the sequence space past the head is the known open case, and
-- such states count as drained
function outage() : boolean;
begin
  return state != UNSYNC & distance(head, NEXT) >= HALF;
end;

function receiver_empty() : boolean;
begin
  return parser.stage = IDLE & !output.active
    & (forall l : link_t do !line[l].full end);
end;

function gap_passed() : boolean;
begin
  return state != UNSYNC
    & (forall l : link_t do l >= links | valid[l] end)
    & (forall l : link_t do l >= links | precedes(gap(), latest[l]) end);
end;

liveness "receiver drains"
  stopping | outage()
  | (receiver_empty() & (forall c : chunk_t do !chunk[c].held end));

-- Once the peer has stopped, the window keeps no fragment behind a sequence
-- that every link has passed
liveness "receiver settles once the peer stops"
  !stopping | outage()
  | (quiet & receiver_empty() & (held = 0 | !gap_passed()));
