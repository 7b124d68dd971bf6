-- -----------------------------------------------------------------------------
-- messages.m
-- Packet outcomes against level, book, pool and anchor states
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  INSTRUMENTS  : 1;     -- instrument 1 is not below NUM_INSTRUMENTS
  OFFSETS      : 5;     -- stands for the 65,536 ticks of an anchor
  PRICES       : 6;
  ANCHORS      : 2;
  QUANTITIES   : 2;
  MID_NODES    : 2;
  LEAF_NODES   : 2;

-- Offset o has leaf slot o[0], mid index o[1] and root index o[2], so offsets
-- 0 and 1 share a leaf, 0 to 3 share a mid node, and 4 has a mid node of its own

-- =============================================================================
-- Fixes
-- =============================================================================

-- 1 as specified, 0 to show the failure without the rule

  FIX_R2_3     : 1;     -- status read counts after every earlier packet
  FIX_R2_4     : 1;     -- outcomes of change and delete on an absent level

-- =============================================================================
-- Types
-- =============================================================================

type
  instrument_t : 0..INSTRUMENTS;
  side_t       : 0..1;
  book_t       : 0..2*INSTRUMENTS-1;
  offset_t     : 0..OFFSETS-1;
  price_t      : 0..PRICES-1;
  anchor_t     : 0..ANCHORS-1;
  qty_t        : 0..QUANTITIES;
  root_t       : 0..(OFFSETS-1)/4;
  mid_t        : 0..1;
  mid_count_t  : 0..MID_NODES;
  leaf_count_t : 0..LEAF_NODES;
  counter_t    : 0..1;              -- the sequence counter wraps, here at one bit

  opcode_t     : enum { ADD, CHANGE, DELETE, CONFIG };
  request_t    : enum { ANCHOR_WRITE, ANCHOR_READ, STATUS_READ, OTHER };

  -- state classes that decide an outcome
  anchor_state_t : enum { VALID, INVALID, NO_INSTRUMENT };
  range_state_t  : enum { IN_RANGE, BELOW, ABOVE };
  level_state_t  : enum { PRESENT, ABSENT };
  pool_state_t   : enum { NO_NODE_NEEDED, NODES_GIVEN, TOO_FEW_NODES };

  outcome_t : enum {
    INSERTED, OVERWRITTEN, REMOVED, NO_CHANGE,
    BAD_INSTRUMENT, OUT_OF_RANGE, NO_FREE_NODE,
    ANCHOR_WRITTEN, ANCHOR_REPORTED, ANCHOR_BAD_INSTRUMENT,
    STATUS_REPORTED, INVALID_REQUEST,
    UNEXPECTED
  };

-- =============================================================================
-- State
-- =============================================================================

var
  anchor        : anchor_t;
  anchor_valid  : boolean;
  level         : array[book_t] of array[offset_t] of qty_t;

  free_mid      : mid_count_t;
  free_leaf     : leaf_count_t;
  late_mid      : mid_count_t;     -- freed by the previous frame
  late_leaf     : leaf_count_t;
  held          : boolean;         -- mid node emptied by the previous frame
  held_book     : book_t;
  held_root     : root_t;

  sequence      : counter_t;

-- =============================================================================
-- Book contents
-- =============================================================================

function RootOf(o : offset_t) : root_t;
begin
  return o / 4;
end;

function MidOf(o : offset_t) : mid_t;
begin
  return (o / 2) % 2;
end;

function MidInUse(b : book_t; r : root_t) : boolean;
begin
  for o : offset_t do
    if RootOf(o) = r & level[b][o] > 0 then return true; end;
  end;
  return false;
end;

function LeafInUse(b : book_t; r : root_t; m : mid_t) : boolean;
begin
  for o : offset_t do
    if RootOf(o) = r & MidOf(o) = m & level[b][o] > 0 then return true; end;
  end;
  return false;
end;

function MidsInUse() : 0..2*INSTRUMENTS*(OFFSETS+3)/4;
var n : 0..2*INSTRUMENTS*(OFFSETS+3)/4;
begin
  n := 0;
  for b : book_t do
    for r : root_t do
      if MidInUse(b, r) then n := n + 1; end;
    end;
  end;
  return n;
end;

function LeavesInUse() : 0..2*INSTRUMENTS*OFFSETS;
var n : 0..2*INSTRUMENTS*OFFSETS;
begin
  n := 0;
  for b : book_t do
    for r : root_t do
      for m : mid_t do
        if LeafInUse(b, r, m) then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function BookEmpty(b : book_t) : boolean;
begin
  for o : offset_t do
    if level[b][o] > 0 then return false; end;
  end;
  return true;
end;

-- lowest offset of an ask book, highest of a bid book
function Best(b : book_t) : offset_t;
begin
  for k : offset_t do
    if b % 2 = 1 & level[b][k] > 0 then return k; end;
    if b % 2 = 0 & level[b][OFFSETS-1-k] > 0 then return OFFSETS-1-k; end;
  end;
  error "best level of an empty book";
end;

-- =============================================================================
-- Outcome table
-- =============================================================================

-- One row for each line of the interface document's tables. A message that
-- matches no row is not expected in its state.
function Outcome(opcode : opcode_t; request : request_t; quantity : qty_t;
                 anchor_state : anchor_state_t; range_state : range_state_t;
                 level_state : level_state_t; pool_state : pool_state_t) : outcome_t;
var writes : boolean;
begin
  if opcode = CONFIG then
    if request = ANCHOR_WRITE & anchor_state != NO_INSTRUMENT then return ANCHOR_WRITTEN; end;
    if request = ANCHOR_READ  & anchor_state != NO_INSTRUMENT then return ANCHOR_REPORTED; end;
    if (request = ANCHOR_WRITE | request = ANCHOR_READ) & anchor_state = NO_INSTRUMENT then
      return ANCHOR_BAD_INSTRUMENT;
    end;
    if request = STATUS_READ then return STATUS_REPORTED; end;
    if request = OTHER then return INVALID_REQUEST; end;
    return UNEXPECTED;
  end;

  -- instrument and range checks, in order of precedence
  if anchor_state = NO_INSTRUMENT | anchor_state = INVALID then return BAD_INSTRUMENT; end;
  if range_state = BELOW | range_state = ABOVE then return OUT_OF_RANGE; end;

  writes := opcode != DELETE & quantity > 0;
  if writes & level_state = PRESENT then return OVERWRITTEN; end;
  if !writes & level_state = PRESENT then return REMOVED; end;
  if FIX_R2_4 = 0 & opcode != ADD then return UNEXPECTED; end;
  if writes & level_state = ABSENT & pool_state = NODES_GIVEN then return INSERTED; end;
  if writes & level_state = ABSENT & pool_state = NO_NODE_NEEDED then return INSERTED; end;
  if writes & level_state = ABSENT & pool_state = TOO_FEW_NODES then return NO_FREE_NODE; end;
  if !writes & level_state = ABSENT then return NO_CHANGE; end;
  return UNEXPECTED;
end;

-- =============================================================================
-- Frames
-- =============================================================================

-- The mid node that the previous frame left empty returns to its pool in
-- that frame, unless this frame's update takes it over
procedure Release();
begin
  if held then
    free_mid := free_mid + 1;
    late_mid := late_mid + 1;
  end;
  held := false;
  undefine held_book;
  undefine held_root;
end;

procedure Idle();
begin
  Release();
  late_mid  := 0;
  late_leaf := 0;
end;

-- =============================================================================
-- Packets
-- =============================================================================

procedure Packet(opcode : opcode_t; request : request_t; side : side_t;
                 instrument : instrument_t; price : price_t; quantity : qty_t);
var b            : book_t;
    o            : offset_t;
    r            : root_t;
    anchor_state : anchor_state_t;
    range_state  : range_state_t;
    level_state  : level_state_t;
    pool_state   : pool_state_t;
    outcome      : outcome_t;
    takeover     : boolean;
    had_mid      : boolean;
    new_mid      : boolean;
    new_leaf     : boolean;
    mid_room     : mid_count_t;
    leaf_room    : leaf_count_t;
    before_mid   : mid_count_t;
    before_leaf  : leaf_count_t;
    before_seq   : counter_t;
    before       : array[book_t] of array[offset_t] of qty_t;
    rejected     : boolean;
    price_field  : 0..ANCHORS+OFFSETS;
    sampled_mid  : mid_count_t;
begin
  -- classify
  if instrument >= INSTRUMENTS then
    anchor_state := NO_INSTRUMENT;
  elsif anchor_valid then
    anchor_state := VALID;
  else
    anchor_state := INVALID;
  end;

  undefine b;
  undefine o;
  undefine r;
  undefine range_state;
  undefine level_state;
  pool_state := NO_NODE_NEEDED;
  takeover   := false;
  had_mid    := false;
  new_mid    := false;
  new_leaf   := false;

  if opcode != CONFIG & anchor_state = VALID then
    b := 2 * instrument + side;
    if price < anchor then
      range_state := BELOW;
    elsif price - anchor >= OFFSETS then
      range_state := ABOVE;
    else
      range_state := IN_RANGE;
      o := price - anchor;
      r := RootOf(o);
      if level[b][o] > 0 then level_state := PRESENT; else level_state := ABSENT; end;
      if held then
        takeover := held_book = b & held_root = r;
      end;
    end;
  else
    range_state := IN_RANGE;
    level_state := ABSENT;
  end;

  -- A status read sampled before the previous update's frees would miss
  -- the node that update emptied
  sampled_mid := free_mid;

  -- the held node passes on or returns to its pool
  if takeover then
    held := false;
    undefine held_book;
    undefine held_root;
  else
    Release();
  end;

  -- a node freed by the previous frame is too late for the start of this one
  if FIX_R2_3 = 1 then
    sampled_mid := free_mid;
  end;
  mid_room  := free_mid - late_mid;
  leaf_room := free_leaf - late_leaf;
  late_mid  := 0;
  late_leaf := 0;

  if !isundefined(o) then
    had_mid := takeover | MidInUse(b, r);
  end;
  if !isundefined(o) & level_state = ABSENT then
    new_mid  := !had_mid;
    new_leaf := !LeafInUse(b, r, MidOf(o));
    if new_mid then
      if mid_room >= 1 & leaf_room >= 1 then pool_state := NODES_GIVEN; else pool_state := TOO_FEW_NODES; end;
    elsif new_leaf then
      if free_leaf >= 1 then pool_state := NODES_GIVEN; else pool_state := TOO_FEW_NODES; end;
    end;
  end;

  outcome := Outcome(opcode, request, quantity, anchor_state, range_state, level_state, pool_state);
  assert outcome != UNEXPECTED "packet not expected in this state";
  assert !(takeover & outcome = NO_FREE_NODE) "update that took a mid node over rejected for no free node";

  before      := level;
  before_mid  := free_mid;
  before_leaf := free_leaf;
  before_seq  := sequence;

  -- effect
  switch outcome
  case INSERTED:
    if new_mid then free_mid := free_mid - 1; end;
    if new_leaf then free_leaf := free_leaf - 1; end;
    level[b][o] := quantity;
  case OVERWRITTEN:
    level[b][o] := quantity;
  case REMOVED:
    level[b][o] := 0;
    if !LeafInUse(b, r, MidOf(o)) then
      free_leaf := free_leaf + 1;
      late_leaf := late_leaf + 1;
    end;
  case ANCHOR_WRITTEN:
    anchor := price % ANCHORS;
    anchor_valid := true;
  else
  end;

  if outcome = INSERTED | outcome = OVERWRITTEN | outcome = REMOVED | outcome = NO_CHANGE then
    sequence := 1 - sequence;
  end;

  -- an update that had a mid node and leaves it empty holds it for one frame
  if had_mid & !MidInUse(b, r) then
    held      := true;
    held_book := b;
    held_root := r;
  end;

  -- ---------------------------------------------------------------------------
  -- Record checks
  -- ---------------------------------------------------------------------------

  -- a rejected update changes no level and takes no sequence number
  rejected := outcome = BAD_INSTRUMENT | outcome = OUT_OF_RANGE | outcome = NO_FREE_NODE;
  if rejected then
    assert level = before "rejected update changed a level";
    assert free_leaf = before_leaf "rejected update changed the leaf pool";
    assert sequence = before_seq "rejected update took a sequence number";
  end;

  -- Price fields read the anchor flops, which reset leaves undefined, so a
  -- record that reports a price from an invalid anchor fails here
  price_field := 0;
  if opcode != CONFIG & anchor_state = VALID then
    if !BookEmpty(b) then
      price_field := anchor + Best(b);
    end;
  end;
  if outcome = ANCHOR_WRITTEN | outcome = ANCHOR_REPORTED & anchor_valid then
    price_field := anchor;
  end;

  -- configuration changes no book, no pool and no sequence number
  if opcode = CONFIG then
    assert level = before "configuration changed a level";
    assert free_mid = before_mid & free_leaf = before_leaf "configuration changed a pool";
    assert sequence = before_seq "configuration took a sequence number";
  end;

  -- a status read reports the pools of the books' contents after every
  -- earlier packet
  if outcome = STATUS_REPORTED then
    assert sampled_mid = MID_NODES - MidsInUse() "status read: free mid nodes differ from the contents";
    assert free_leaf = LEAF_NODES - LeavesInUse() "status read: free leaf nodes differ from the contents";
  end;
end;

-- =============================================================================
-- Reset
-- =============================================================================

procedure Reset();
begin
  anchor_valid := false;
  for b : book_t do
    for o : offset_t do level[b][o] := 0; end;
  end;
  free_mid      := MID_NODES;
  free_leaf     := LEAF_NODES;
  late_mid      := 0;
  late_leaf     := 0;
  held          := false;
  undefine held_book;
  undefine held_root;
  sequence      := 0;
end;

startstate "power-up"
begin
  undefine anchor;
  Reset();
end;

-- =============================================================================
-- Messages, one frame a rule
-- =============================================================================

ruleset opcode : opcode_t; side : side_t; instrument : instrument_t;
        price : price_t; quantity : qty_t do
  rule "update"
    opcode != CONFIG & (instrument < INSTRUMENTS | price = 0 & quantity = 1)
  ==>
  begin
    Packet(opcode, OTHER, side, instrument, price, quantity);
  end;
end;

ruleset request : request_t; instrument : instrument_t; price : anchor_t do
  rule "configuration"
    request = ANCHOR_WRITE | price = 0
  ==>
  begin
    Packet(CONFIG, request, 0, instrument, price, 0);
  end;
end;

rule "idle frame"
begin
  Idle();
end;

rule "reset"
begin
  Reset();
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "only an emptied mid node is held"
  !held | !MidInUse(held_book, held_root);

invariant "free counts equal the nodes not in use"
  (held & free_mid + MidsInUse() + 1 = MID_NODES
   | !held & free_mid + MidsInUse() = MID_NODES)
  & free_leaf + LeavesInUse() = LEAF_NODES;

invariant "no level without a valid anchor"
  anchor_valid | BookEmpty(0) & BookEmpty(1);
