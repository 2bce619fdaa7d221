-- ===========================================================================
-- rx_rules.m
-- Receive ordering and loss rules, message level
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  SEQ_SPACE    : 8;
  HALF         : 4;
  WINDOW       : 3;
  LINK_COUNT   : 2;
  BUNDLE_COUNT : 2;
  POOL_SIZE    : 4;
  CHUNK_LIMIT  : 3;
  MRRU         : 128;
  LINE_DEPTH   : 1;
  SPARE_LINK   : 1;
  NEXT         : 0;

type
  seq_t    : 0..SEQ_SPACE-1;
  link_t   : 0..LINK_COUNT-1;
  bundle_t : 0..BUNDLE_COUNT-1;
  slot_t   : 0..WINDOW-1;
  part_t   : 0..1;
  depth_t  : 0..LINE_DEPTH;
  count_t  : 0..POOL_SIZE;
  chunk_t  : scalarset(POOL_SIZE);

  -- Fragment lengths: 32 bytes takes one chunk, 65 bytes takes two.
  length_t : enum { SHORT, LONG };

  sync_t   : enum { UNSYNC, HUNTING, RUNNING };
  action_t : enum { WAIT, DROP, STORE, START, LOSS };

  fragment_t : record
    seq   : seq_t;
    b     : boolean;
    e     : boolean;
    len   : length_t;
  end;

  slot_rec_t : record
    valid : boolean;
    seq   : seq_t;
    b     : boolean;
    e     : boolean;
    len   : length_t;
    chunk : array [part_t] of chunk_t;
  end;

  bundle_rec_t : record
    state    : sync_t;
    head     : seq_t;
    slot     : array [slot_t] of slot_rec_t;
    held     : count_t;
    floor    : seq_t;
  end;

  link_rec_t : record
    enabled : boolean;
    bundle  : bundle_t;
    latest  : seq_t;
    valid   : boolean;
  end;

  line_t : record
    count : depth_t;
    frag  : array [0..LINE_DEPTH-1] of fragment_t;
  end;

  chunk_rec_t : record
    held   : boolean;
    bundle : bundle_t;
    seq    : seq_t;
    part   : part_t;
  end;

  parser_t : record
    full  : boolean;
    link  : link_t;
    frag  : fragment_t;
    taken : 0..2;
    chunk : array [part_t] of chunk_t;
  end;

  output_t : record
    active : boolean;
    bundle : bundle_t;
    offset : slot_t;
    part   : part_t;
  end;

var
  bundle : array [bundle_t] of bundle_rec_t;
  link   : array [link_t] of link_rec_t;
  line   : array [link_t] of line_t;
  chunk  : array [chunk_t] of chunk_rec_t;
  open   : array [bundle_t] of boolean;
  parser : parser_t;
  output : output_t;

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

function link_count(b : bundle_t) : 0..LINK_COUNT;
var n : 0..LINK_COUNT;
begin
  n := 0;
  for l : link_t do
    if link[l].enabled & link[l].bundle = b then n := n + 1; end;
  end;
  return n;
end;

-- ---------------------------------------------------------------------------
-- Window state
-- ---------------------------------------------------------------------------

procedure clear_slot(var s : slot_rec_t);
begin
  s.valid := false;
  undefine s.seq;
  undefine s.b;
  undefine s.e;
  undefine s.len;
  undefine s.chunk;
end;

procedure free_chunk(c : chunk_t);
begin
  assert chunk[c].held "free of a chunk that is not held";
  chunk[c].held := false;
  undefine chunk[c].bundle;
  undefine chunk[c].seq;
  undefine chunk[c].part;
end;

procedure discard_slot(b : bundle_t; i : slot_t);
begin
  for p : part_t do
    if !isundefined(bundle[b].slot[i].chunk[p]) then
      free_chunk(bundle[b].slot[i].chunk[p]);
      bundle[b].held := bundle[b].held - 1;
    end;
  end;
  clear_slot(bundle[b].slot[i]);
end;

procedure unsynchronize(b : bundle_t);
begin
  for i : slot_t do
    if bundle[b].slot[i].valid then discard_slot(b, i); end;
  end;
  if bundle[b].state != UNSYNC then
    bundle[b].floor := bundle[b].head;
  end;
  bundle[b].state := UNSYNC;
  undefine bundle[b].head;
  assert bundle[b].held = 0 "chunks held by an unsynchronized bundle";
end;

-- A link whose latest sequence has fallen behind the head gives no bound on
-- what is still to come. Its valid bit is cleared, because the stale value
-- would appear to lead the head again half a sequence space further on.
procedure age_links(b : bundle_t);
begin
  if bundle[b].state = UNSYNC then return; end;
  for l : link_t do
    if link[l].enabled & link[l].bundle = b & link[l].valid then
      if precedes(link[l].latest, bundle[b].head) then
        link[l].valid := false;
        undefine link[l].latest;
      end;
    end;
  end;
end;

-- Hunting: skip fragments without B at the head
procedure settle(b : bundle_t);
var i : slot_t;
begin
  if bundle[b].state != UNSYNC then
    i := slot_of(bundle[b].head);
    while bundle[b].state = HUNTING & bundle[b].slot[i].valid do
      if bundle[b].slot[i].b then
        bundle[b].state := RUNNING;
      else
        discard_slot(b, i);
        bundle[b].head := plus(bundle[b].head, 1);
        i := slot_of(bundle[b].head);
      end;
    end;
  end;
  age_links(b);
end;

-- Length of the head packet in fragments, or 0 while it is incomplete
function head_packet(b : bundle_t) : 0..WINDOW;
var i : slot_t;
begin
  if bundle[b].state != RUNNING then return 0; end;
  for k : 0..WINDOW-1 do
    i := slot_of(plus(bundle[b].head, k));
    if !bundle[b].slot[i].valid then return 0; end;
    if k = 0 & !bundle[b].slot[i].b then return 0; end;
    if bundle[b].slot[i].e then return k + 1; end;
  end;
  return 0;
end;

function head_busy(b : bundle_t) : boolean;
begin
  return head_packet(b) > 0 | (output.active & output.bundle = b);
end;

function any_head_busy() : boolean;
begin
  return exists b : bundle_t do head_busy(b) end;
end;

function largest() : bundle_t;
var best : bundle_t;
begin
  best := 0;
  for b : bundle_t do
    if bundle[b].held > bundle[best].held then best := b; end;
  end;
  return best;
end;

procedure loss_step(b : bundle_t);
var i : slot_t;
begin
  assert bundle[b].state != UNSYNC "loss step on an unsynchronized bundle";
  assert !head_busy(b) "loss step on a complete head packet";
  i := slot_of(bundle[b].head);
  if bundle[b].slot[i].valid then discard_slot(b, i); end;
  bundle[b].head := plus(bundle[b].head, 1);
  bundle[b].state := HUNTING;
  settle(b);
end;

-- First empty slot at or after the head, or H + WINDOW when every slot is full
function gap(b : bundle_t) : seq_t;
begin
  for k : 0..WINDOW-1 do
    if !bundle[b].slot[slot_of(plus(bundle[b].head, k))].valid then
      return plus(bundle[b].head, k);
    end;
  end;
  return plus(bundle[b].head, WINDOW);
end;

-- ---------------------------------------------------------------------------
-- Arrival decision
-- ---------------------------------------------------------------------------

-- Made at the last beat, with the fragment's chunks already taken
function decide() : action_t;
var b : bundle_t; f : fragment_t; d : seq_t;
begin
  f := parser.frag;
  b := link[parser.link].bundle;

  if bundle[b].state = UNSYNC then
    if f.b then return START; else return DROP; end;
  end;

  d := distance(bundle[b].head, f.seq);
  if d >= HALF then return DROP; end;
  if d < WINDOW & bundle[b].slot[slot_of(f.seq)].valid then return DROP; end;
  if d < WINDOW & bundle[b].held + chunks_of(f.len) <= CHUNK_LIMIT then
    return STORE;
  end;

  if head_busy(b) then return WAIT; end;
  return LOSS;
end;

procedure clear_parser();
begin
  undefine parser;
  parser.full := false;
  parser.taken := 0;
end;

procedure drop_parser();
begin
  for p : part_t do
    if p < parser.taken then free_chunk(parser.chunk[p]); end;
  end;
  clear_parser();
end;

procedure store(b : bundle_t; f : fragment_t);
var i : slot_t;
begin
  assert parser.taken = chunks_of(f.len) "fragment stored before its payload";
  i := slot_of(f.seq);
  bundle[b].slot[i].valid := true;
  bundle[b].slot[i].seq := f.seq;
  bundle[b].slot[i].b := f.b;
  bundle[b].slot[i].e := f.e;
  bundle[b].slot[i].len := f.len;
  for p : part_t do
    if p < parser.taken then
      bundle[b].slot[i].chunk[p] := parser.chunk[p];
      bundle[b].held := bundle[b].held + 1;
    end;
  end;
  clear_parser();
end;

-- A link's valid bit is set only while its latest sequence is at or after
-- the head of a synchronized bundle. A value set while the bundle hunts for B,
-- or by a late fragment, could otherwise lead the head after a wrap.
procedure note_latest(l : link_t; s : seq_t);
var b : bundle_t;
begin
  b := link[l].bundle;
  if bundle[b].state != UNSYNC & !precedes(s, bundle[b].head) then
    link[l].latest := s;
    link[l].valid := true;
  else
    link[l].valid := false;
    undefine link[l].latest;
  end;
end;

-- ---------------------------------------------------------------------------
-- Ghost checks
-- ---------------------------------------------------------------------------

function in_flight(b : bundle_t; s : seq_t) : boolean;
begin
  if parser.full & link[parser.link].enabled & link[parser.link].bundle = b
     & parser.frag.seq = s then
    return true;
  end;
  return exists l : link_t do
    link[l].enabled & link[l].bundle = b &
    exists k : 0..LINE_DEPTH-1 do k < line[l].count & line[l].frag[k].seq = s end
  end;
end;

-- The bundle holds only the other fragment of the arriving fragment's packet,
-- and that packet is within the MRRU
function limit_blocks_packet(b : bundle_t) : boolean;
var f : fragment_t; other : seq_t; i : slot_t;
begin
  f := parser.frag;
  if f.b & f.e then return false; end;
  if f.b then
    other := plus(f.seq, 1);
  else
    other := plus(f.seq, SEQ_SPACE - 1);
  end;
  i := slot_of(other);
  if !bundle[b].slot[i].valid | bundle[b].slot[i].seq != other then return false; end;
  if bundle[b].slot[i].b = f.b then return false; end;
  return bundle[b].held = chunks_of(bundle[b].slot[i].len)
    & bytes_of(bundle[b].slot[i].len) + bytes_of(f.len) <= MRRU;
end;

-- ---------------------------------------------------------------------------
-- Peer
-- ---------------------------------------------------------------------------

-- The peer stays less than half the sequence space ahead of every fragment
-- still on a line and of the receiver's head. At 24 bits that is 2^23
-- fragments, about 0.67 s at the full rate.
function spread_ok(b : bundle_t) : boolean;
begin
  if bundle[b].state != UNSYNC & distance(bundle[b].head, NEXT) >= HALF then
    return false;
  end;
  if !isundefined(bundle[b].floor) & distance(bundle[b].floor, NEXT) >= HALF then
    return false;
  end;
  if parser.full & link[parser.link].enabled & link[parser.link].bundle = b
     & distance(parser.frag.seq, NEXT) >= HALF - 1 then
    return false;
  end;
  return forall l : link_t do
    !link[l].enabled | link[l].bundle != b |
    forall k : 0..LINE_DEPTH-1 do
      k >= line[l].count | distance(line[l].frag[k].seq, NEXT) < HALF - 1
    end
  end;
end;

-- Every sequence of a bundle is kept relative to the peer's next sequence
-- (NEXT), so each send moves the bundle's whole state down by one. Serial
-- arithmetic and the slot mapping only see differences, so this removes the
-- absolute sequence from the state space.
procedure shift_bundle(b : bundle_t);
var old : array [slot_t] of slot_rec_t;
begin
  if bundle[b].state != UNSYNC then
    bundle[b].head := plus(bundle[b].head, SEQ_SPACE - 1);
  end;
  if !isundefined(bundle[b].floor) then
    bundle[b].floor := plus(bundle[b].floor, SEQ_SPACE - 1);
  end;

  old := bundle[b].slot;
  for i : slot_t do
    bundle[b].slot[(i + WINDOW - 1) % WINDOW] := old[i];
    if old[i].valid then
      bundle[b].slot[(i + WINDOW - 1) % WINDOW].seq := plus(old[i].seq, SEQ_SPACE - 1);
    end;
  end;

  for c : chunk_t do
    if chunk[c].held then
      if chunk[c].bundle = b then
        chunk[c].seq := plus(chunk[c].seq, SEQ_SPACE - 1);
      end;
    end;
  end;

  for l : link_t do
    if link[l].enabled then
      if link[l].bundle = b then
        if link[l].valid then
          link[l].latest := plus(link[l].latest, SEQ_SPACE - 1);
        end;
        for k : 0..LINE_DEPTH-1 do
          if k < line[l].count then
            line[l].frag[k].seq := plus(line[l].frag[k].seq, SEQ_SPACE - 1);
          end;
        end;
      end;
    end;
  end;

  if parser.full then
    if link[parser.link].enabled then
      if link[parser.link].bundle = b then
        parser.frag.seq := plus(parser.frag.seq, SEQ_SPACE - 1);
      end;
    end;
  end;
end;

ruleset l : link_t; last : boolean; len : length_t do
  rule "peer sends a fragment"
    link[l].enabled & line[l].count < LINE_DEPTH
    & spread_ok(link[l].bundle)
    & (last | !open[link[l].bundle])
    & (link[l].bundle = 0 | (last & len = LONG))
  ==>
  var b : bundle_t; f : fragment_t;
  begin
    b := link[l].bundle;
    f.seq := NEXT;
    f.b := !open[b];
    f.e := last;
    f.len := len;
    line[l].frag[line[l].count] := f;
    line[l].count := line[l].count + 1;
    open[b] := !last;
    shift_bundle(b);
  end;
end;

-- ---------------------------------------------------------------------------
-- Member links
-- ---------------------------------------------------------------------------

procedure pop_line(l : link_t);
begin
  for k : 0..LINE_DEPTH-1 do
    if k + 1 < LINE_DEPTH then
      line[l].frag[k] := line[l].frag[k + 1];
    end;
  end;
  undefine line[l].frag[LINE_DEPTH - 1];
  line[l].count := line[l].count - 1;
end;

ruleset l : link_t do
  rule "link delivers"
    line[l].count > 0 & !parser.full
  ==>
  begin
    parser.full := true;
    parser.link := l;
    parser.frag := line[l].frag[0];
    parser.taken := 0;
    pop_line(l);
  end;

  rule "link loses a fragment"
    line[l].count > 0
  ==>
  begin
    pop_line(l);
  end;

  -- The line is emptied as well. Its fragments would be dropped on arrival
  -- for a disabled link, and none of them may reach another bundle later.
  rule "link removed"
    l = SPARE_LINK & link[l].enabled
  ==>
  begin
    if parser.full & parser.link = l then drop_parser(); end;
    link[l].enabled := false;
    link[l].valid := false;
    undefine link[l].latest;
    undefine link[l].bundle;
    undefine line[l];
    line[l].count := 0;
  end;
end;

-- A bundle that already has a member link keeps its window when another link
-- joins, and only a bundle without one resynchronizes.
ruleset l : link_t; b : bundle_t do
  rule "link added"
    l = SPARE_LINK & !link[l].enabled
    & !(link_count(b) = 0 & output.active & output.bundle = b)
  ==>
  begin
    cover "link added with fragments in flight"
      bundle[b].state != UNSYNC &
      exists k : link_t do line[k].count > 0 & link[k].enabled & link[k].bundle = b end;
    if link_count(b) = 0 then
      unsynchronize(b);
    end;
    link[l].enabled := true;
    link[l].bundle := b;
    link[l].valid := false;
    undefine link[l].latest;
  end;
end;

-- ---------------------------------------------------------------------------
-- Payload and arrival
-- ---------------------------------------------------------------------------

ruleset c : chunk_t do
  rule "parser takes a chunk"
    parser.full & parser.taken < chunks_of(parser.frag.len) & !chunk[c].held
  ==>
  begin
    chunk[c].held := true;
    chunk[c].bundle := link[parser.link].bundle;
    chunk[c].seq := parser.frag.seq;
    chunk[c].part := parser.taken;
    parser.chunk[parser.taken] := c;
    parser.taken := parser.taken + 1;
  end;
end;

-- Pool rule while the payload waits for a chunk
rule "pool empty in mid-payload"
  parser.full & parser.taken < chunks_of(parser.frag.len)
  & free_chunks() = 0 & !any_head_busy()
==>
var target : bundle_t;
begin
  target := largest();
  assert bundle[target].held > 0 "pool empty with no bundle holding chunks";
  cover "pool rule takes a step on another bundle" target != link[parser.link].bundle;
  loss_step(target);
end;

rule "fragment evaluated"
  parser.full & parser.taken = chunks_of(parser.frag.len) & decide() != WAIT
==>
var l : link_t; b : bundle_t; f : fragment_t;
begin
  l := parser.link;
  f := parser.frag;
  b := link[l].bundle;
  switch decide()
  case DROP:
    note_latest(l, f.seq);
    drop_parser();

  case START:
    if !isundefined(bundle[b].floor) then
      assert !precedes(f.seq, bundle[b].floor) "head moved back past a released sequence";
      undefine bundle[b].floor;
    end;
    bundle[b].state := RUNNING;
    bundle[b].head := f.seq;
    note_latest(l, f.seq);
    store(b, f);
    settle(b);

  case STORE:
    note_latest(l, f.seq);
    store(b, f);
    settle(b);

  case LOSS:
    if distance(bundle[b].head, f.seq) < WINDOW then
      cover "chunk limit forces a loss step" true;
      assert !limit_blocks_packet(b) "packet within the MRRU exceeds the chunk limit";
    end;
    loss_step(b);
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Minimum rule
-- ---------------------------------------------------------------------------

function minimum_defined(b : bundle_t) : boolean;
begin
  return link_count(b) > 0 &
    forall l : link_t do
      !(link[l].enabled & link[l].bundle = b) | link[l].valid
    end;
end;

function minimum(b : bundle_t) : seq_t;
var m : seq_t; first : boolean;
begin
  first := true;
  for l : link_t do
    if link[l].enabled & link[l].bundle = b then
      if first | precedes(link[l].latest, m) then
        m := link[l].latest;
        first := false;
      end;
    end;
  end;
  return m;
end;

-- Every link has passed G, so the fragment at G can no longer arrive
function gap_passed(b : bundle_t) : boolean;
begin
  return bundle[b].state != UNSYNC & minimum_defined(b)
    & precedes(gap(b), minimum(b));
end;

ruleset b : bundle_t do
  rule "minimum passes the gap"
    gap_passed(b) & !head_busy(b)
  ==>
  begin
    assert !in_flight(b, gap(b)) "fragment declared lost while still to come";
    cover "minimum rule discards a stored fragment"
      bundle[b].slot[slot_of(bundle[b].head)].valid;
    loss_step(b);
  end;
end;

-- ---------------------------------------------------------------------------
-- Release on tm_rx_
-- ---------------------------------------------------------------------------

ruleset b : bundle_t do
  rule "head packet complete"
    !output.active & head_packet(b) > 0
  ==>
  var count : 1..WINDOW; bytes : 0..WINDOW*65;
  begin
    count := head_packet(b);
    bytes := 0;
    for k : 0..WINDOW-1 do
      if k < count then
        bytes := bytes + bytes_of(bundle[b].slot[slot_of(plus(bundle[b].head, k))].len);
      end;
    end;
    if bytes > MRRU then
      for k : 0..WINDOW-1 do
        if k < count then discard_slot(b, slot_of(plus(bundle[b].head, k))); end;
      end;
      bundle[b].head := plus(bundle[b].head, count);
      settle(b);
    else
      output.active := true;
      output.bundle := b;
      output.offset := 0;
      output.part := 0;
    end;
  end;
end;

rule "tm_rx_ takes a chunk"
  output.active
==>
var b : bundle_t; s : seq_t; i : slot_t; c : chunk_t; count : 1..WINDOW;
begin
  b := output.bundle;
  count := head_packet(b);
  assert count > 0 "packet changed while being sent";
  s := plus(bundle[b].head, output.offset);
  i := slot_of(s);
  c := bundle[b].slot[i].chunk[output.part];
  assert chunk[c].held & chunk[c].bundle = b & chunk[c].seq = s & chunk[c].part = output.part "wrong chunk data";
  free_chunk(c);
  undefine bundle[b].slot[i].chunk[output.part];
  bundle[b].held := bundle[b].held - 1;
  cover "packet leaves while an arrival waits"
    parser.full & (parser.taken < chunks_of(parser.frag.len) | decide() = WAIT);

  if output.part + 1 < chunks_of(bundle[b].slot[i].len) then
    output.part := output.part + 1;
  elsif output.offset + 1 < count then
    output.offset := output.offset + 1;
    output.part := 0;
  else
    -- Order check on the packet just completed
    assert bundle[b].slot[slot_of(bundle[b].head)].b "packet does not start with B";
    for k : 0..WINDOW-1 do
      if k < count then clear_slot(bundle[b].slot[slot_of(plus(bundle[b].head, k))]); end;
    end;
    bundle[b].head := plus(s, 1);
    undefine output;
    output.active := false;
    settle(b);
  end;
end;

-- ---------------------------------------------------------------------------
-- Start-up
-- ---------------------------------------------------------------------------

-- A core reset leaves this same idle receiver with fragments on the links,
-- which start-up reaches as well once the peer has sent and the links have
-- lost fragments, so no reset rule is needed.
procedure receiver_idle();
begin
  for b : bundle_t do
    for i : slot_t do clear_slot(bundle[b].slot[i]); end;
    bundle[b].state := UNSYNC;
    undefine bundle[b].head;
    bundle[b].held := 0;
    undefine bundle[b].floor;
  end;
  for c : chunk_t do
    chunk[c].held := false;
    undefine chunk[c].bundle;
    undefine chunk[c].seq;
    undefine chunk[c].part;
  end;
  for l : link_t do
    link[l].valid := false;
    undefine link[l].latest;
  end;
  clear_parser();
  undefine output;
  output.active := false;
end;

startstate "both links in bundle 0"
begin
  undefine line;
  for l : link_t do
    line[l].count := 0;
    link[l].enabled := true;
    link[l].bundle := 0;
  end;
  for b : bundle_t do
    open[b] := false;
  end;
  receiver_idle();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function references(c : chunk_t) : 0..BUNDLE_COUNT*WINDOW*2+2;
var n : 0..BUNDLE_COUNT*WINDOW*2+2;
begin
  n := 0;
  for b : bundle_t do for i : slot_t do for p : part_t do
    if bundle[b].slot[i].valid & !isundefined(bundle[b].slot[i].chunk[p]) then
      if bundle[b].slot[i].chunk[p] = c then n := n + 1; end;
    end;
  end; end; end;
  if parser.full then
    for p : part_t do
      if p < parser.taken then
        if parser.chunk[p] = c then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function listed(b : bundle_t) : 0..WINDOW*2;
var n : 0..WINDOW*2;
begin
  n := 0;
  for i : slot_t do for p : part_t do
    if bundle[b].slot[i].valid & !isundefined(bundle[b].slot[i].chunk[p]) then
      n := n + 1;
    end;
  end; end;
  return n;
end;

invariant "chunk held by exactly one fragment"
  forall c : chunk_t do
    (chunk[c].held & references(c) = 1) | (!chunk[c].held & references(c) = 0)
  end;

invariant "held count matches the slots"
  forall b : bundle_t do
    bundle[b].held = listed(b) & bundle[b].held <= CHUNK_LIMIT
  end;

invariant "slot sequence inside the window"
  forall b : bundle_t do forall i : slot_t do
    !bundle[b].slot[i].valid |
    (bundle[b].state != UNSYNC & slot_of(bundle[b].slot[i].seq) = i
     & distance(bundle[b].head, bundle[b].slot[i].seq) < WINDOW)
  end end;

invariant "running head starts a packet"
  forall b : bundle_t do
    bundle[b].state != RUNNING | !bundle[b].slot[slot_of(bundle[b].head)].valid
    | bundle[b].slot[slot_of(bundle[b].head)].b
  end;

-- A bundle whose peer has run half the sequence space past its head can only
-- be recovered by a resynchronization, which the rules do not have yet.
-- Such states count as drained here.
function outage() : boolean;
begin
  return exists b : bundle_t do
    bundle[b].state != UNSYNC & distance(bundle[b].head, NEXT) >= HALF
  end;
end;

function receiver_empty() : boolean;
begin
  return !parser.full & !output.active
    & (forall l : link_t do line[l].count = 0 end);
end;

liveness "receiver drains"
  outage() | (receiver_empty() & (forall c : chunk_t do !chunk[c].held end));
