-- -----------------------------------------------------------------------------
-- pipeline.m
-- Walker, hazard unit, allocator and descender by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  BOOKS       : 2;     -- book 0 is a bid book, book 1 an ask book
  FULL_BOOK   : 1;     -- the other book uses offset 0 only
  ROOTS       : 2;
  MIDS        : 2;     -- mid index m is also its pointer bank
  SLOTS       : 2;
  MID_NODES   : 2;
  LEAF_NODES  : 2;
  SEQUENCES   : 1;     -- level sequence modulo this; 1 keeps presence only

-- =============================================================================
-- Fixes
-- =============================================================================

-- Each switch is 1 in the planned design. Setting one to 0 restores the fault
-- that the fix removed, and make runs every such variant.

  FIX_DR1        : 1;  -- update ahead clears bit r also when it hands over
  FIX_DR2        : 1;  -- forward the changes of the update ahead, not its bitmap
  FIX_DR3_BANK   : 1;  -- MP forward keyed by mid node and bank
  FIX_DR3_SLOT   : 1;  -- REC forward keyed by leaf node and slot
  FIX_DR4        : 1;  -- frees in cycle 6, allocator takes a free and an allocation
  FIX_NEW_MID    : 1;  -- new-node flag with the mid changes
  FIX_BOOK_VALID : 1;  -- book-valid set with the RB write in cycle 7
  FIX_NEW_LEAF   : 1;  -- new-node flag with the leaf changes
  FIX_LB_WHOLE   : 1;  -- LB forward carries the whole final leaf bitmap

-- =============================================================================
-- Record read
-- =============================================================================

-- Cycle of the descender's record read. At 11 every record bank is read with
-- LB. At 12 the leaf is encoded in cycle 11 and only the bank of the best slot
-- is read, so each update stays in flight for one more frame.
  RECORD_READ    : 11;
  LAST_AGE       : RECORD_READ / 4;

-- =============================================================================
-- Types
-- =============================================================================

type
  book_t       : 0..BOOKS-1;
  root_t       : 0..ROOTS-1;
  mid_t        : 0..MIDS-1;
  slot_t       : 0..SLOTS-1;
  mid_node_t   : 0..MID_NODES-1;
  leaf_node_t  : 0..LEAF_NODES-1;
  seq_t        : 1..SEQUENCES;
  level_t      : 0..SEQUENCES;     -- 0 absent, else the level sequence
  mid_count_t  : 0..MID_NODES;
  leaf_count_t : 0..LEAF_NODES;
  age_t        : 0..LAST_AGE;
  phase_t      : 0..3;
  cycle_t      : 0..4*LAST_AGE+3;

  root_map_t   : array[root_t] of boolean;
  mid_map_t    : array[mid_t] of boolean;
  leaf_map_t   : array[slot_t] of boolean;
  rp_word_t    : array[root_t] of mid_node_t;

  -- RANGE is an update rejected as out of range. It walks its book without
  -- a key and reports the top of book.
  kind_t : enum { WRITE, DELETE, RANGE, STATUS };

  answer_t : record
    empty      : boolean;
    root       : root_t;
    mid        : mid_t;
    slot       : slot_t;
    seq        : seq_t;
    reject     : boolean;
    mid_free   : mid_count_t;
    leaf_free  : leaf_count_t;
  end;

  update_t : record
    live       : boolean;

    -- packet
    kind       : kind_t;
    book       : book_t;
    root       : root_t;
    mid        : mid_t;
    slot       : slot_t;

    -- reference
    seq        : seq_t;
    old        : level_t;
    expect     : answer_t;

    -- walker
    root_map   : root_map_t;
    root_early : root_map_t;
    rp_word    : rp_word_t;
    holds_mid  : boolean;
    mid_new    : boolean;
    mid_node   : mid_node_t;
    handed     : boolean;
    mid_map    : mid_map_t;
    leaf_ptr   : leaf_node_t;
    holds_leaf : boolean;
    leaf_new   : boolean;
    leaf_node  : leaf_node_t;
    leaf_map   : leaf_map_t;
    rec        : seq_t;
    reject     : boolean;
    written    : boolean;
    leaf_freed : boolean;
    mid_freed  : boolean;

    -- descender
    best_mid   : mid_node_t;
    best_leaf  : leaf_node_t;
    found      : answer_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- memories
  rb_mem       : array[book_t] of root_map_t;
  rp_mem       : array[book_t] of rp_word_t;
  mb_mem       : array[mid_node_t] of mid_map_t;
  mp_mem       : array[mid_t] of array[mid_node_t] of leaf_node_t;
  lb_mem       : array[leaf_node_t] of leaf_map_t;
  rec_mem      : array[slot_t] of array[leaf_node_t] of seq_t;
  book_valid   : array[book_t] of boolean;

  -- node allocator
  mid_free     : array[mid_node_t] of boolean;
  mid_count    : mid_count_t;
  leaf_free    : array[leaf_node_t] of boolean;
  leaf_count   : leaf_count_t;

  -- updates in flight, by age in frames
  stage        : array[age_t] of update_t;

  -- reference
  ref_level     : array[book_t] of array[root_t] of array[mid_t] of array[slot_t] of level_t;
  ref_mid_free  : mid_count_t;
  ref_leaf_free : leaf_count_t;
  ref_mid_late  : mid_count_t;     -- freed by the previous frame
  ref_leaf_late : leaf_count_t;
  ref_pending   : boolean;         -- mid node emptied by the previous frame
  ref_pend_book : book_t;
  ref_pend_root : root_t;
  ref_sequence  : seq_t;

-- =============================================================================
-- Bitmaps and pointers
-- =============================================================================

function Keyed(var u : update_t) : boolean;
begin
  return u.kind = WRITE | u.kind = DELETE;
end;

function Walks(var u : update_t) : boolean;
begin
  return u.kind = WRITE | u.kind = DELETE | u.kind = RANGE;
end;

procedure CopyMidNode(var dst : mid_node_t; var src : mid_node_t);
begin
  if isundefined(src) then undefine dst; else dst := src; end;
end;

procedure CopyLeafNode(var dst : leaf_node_t; var src : leaf_node_t);
begin
  if isundefined(src) then undefine dst; else dst := src; end;
end;

procedure CopySeq(var dst : seq_t; var src : seq_t);
begin
  if isundefined(src) then undefine dst; else dst := src; end;
end;

procedure ClearRoots(var map : root_map_t);
begin
  for i : root_t do map[i] := false; end;
end;

procedure ClearMids(var map : mid_map_t);
begin
  for i : mid_t do map[i] := false; end;
end;

procedure ClearSlots(var map : leaf_map_t);
begin
  for i : slot_t do map[i] := false; end;
end;

-- An undefined bit stands for any value, so a decision taken on one fails
function MidEmpty(var map : mid_map_t) : boolean;
begin
  for i : mid_t do
    assert !isundefined(map[i]) "mid bitmap bit undefined when its emptiness is taken";
    if map[i] then return false; end;
  end;
  return true;
end;

function LeafEmpty(var map : leaf_map_t) : boolean;
begin
  for i : slot_t do
    assert !isundefined(map[i]) "leaf bitmap bit undefined when its emptiness is taken";
    if map[i] then return false; end;
  end;
  return true;
end;

-- Priority encode: highest index first for a bid book, lowest for an ask book
function BestRoot(book : book_t; var map : root_map_t) : -1..ROOTS-1;
var i : root_t;
begin
  for k : root_t do
    if book = 0 then i := ROOTS-1-k; else i := k; end;
    assert !isundefined(map[i]) "root bitmap bit undefined at the descender";
    if map[i] then return i; end;
  end;
  return -1;
end;

function BestMid(book : book_t; var map : mid_map_t) : -1..MIDS-1;
var i : mid_t;
begin
  for k : mid_t do
    if book = 0 then i := MIDS-1-k; else i := k; end;
    assert !isundefined(map[i]) "mid bitmap bit undefined at the descender";
    if map[i] then return i; end;
  end;
  return -1;
end;

function BestSlot(book : book_t; var map : leaf_map_t) : -1..SLOTS-1;
var i : slot_t;
begin
  for k : slot_t do
    if book = 0 then i := SLOTS-1-k; else i := k; end;
    assert !isundefined(map[i]) "leaf bitmap bit undefined at the descender";
    if map[i] then return i; end;
  end;
  return -1;
end;

-- =============================================================================
-- Reference
-- =============================================================================

function RefMidInUse(b : book_t; r : root_t) : boolean;
begin
  for m : mid_t do
    for s : slot_t do
      if ref_level[b][r][m][s] > 0 then return true; end;
    end;
  end;
  return false;
end;

function RefLeafInUse(b : book_t; r : root_t; m : mid_t) : boolean;
begin
  for s : slot_t do
    if ref_level[b][r][m][s] > 0 then return true; end;
  end;
  return false;
end;

procedure RefTop(b : book_t; var top : answer_t);
var r : root_t;
    m : mid_t;
    s : slot_t;
begin
  undefine top;
  top.empty := true;
  for i : root_t do
    for j : mid_t do
      for k : slot_t do
        if b = 0 then r := ROOTS-1-i; m := MIDS-1-j; s := SLOTS-1-k;
        else r := i; m := j; s := k; end;
        if top.empty & ref_level[b][r][m][s] > 0 then
          top.empty := false;
          top.root  := r;
          top.mid   := m;
          top.slot  := s;
          top.seq   := ref_level[b][r][m][s];
        end;
      end;
    end;
  end;
end;

-- The mid node that the previous frame left empty is freed by that frame,
-- unless this frame's update takes it over
procedure RefRelease();
begin
  if ref_pending then
    ref_mid_free := ref_mid_free + 1;
    ref_mid_late := ref_mid_late + 1;
  end;
  ref_pending := false;
  undefine ref_pend_book;
  undefine ref_pend_root;
end;

-- One frame of the interface rules, in packet order
procedure RefFrame(var u : update_t);
var takeover  : boolean;
    keyed     : boolean;
    has_mid   : boolean;
    new_mid   : boolean;
    reject    : boolean;
    mid_room  : 0..MID_NODES;
    leaf_room : 0..LEAF_NODES;
begin
  keyed := false;
  if u.live then keyed := Keyed(u); end;
  reject := false;

  takeover := keyed & ref_pending;
  if takeover then
    takeover := ref_pend_book = u.book & ref_pend_root = u.root;
  end;
  if takeover then
    ref_pending := false;
    undefine ref_pend_book;
    undefine ref_pend_root;
  else
    RefRelease();
  end;

  -- a node freed by the previous frame is too late for a cycle-1 allocation
  mid_room  := ref_mid_free - ref_mid_late;
  leaf_room := ref_leaf_free - ref_leaf_late;
  ref_mid_late  := 0;
  ref_leaf_late := 0;

  if keyed then
    u.old := ref_level[u.book][u.root][u.mid][u.slot];
    has_mid := takeover | RefMidInUse(u.book, u.root);
    new_mid := false;

    if u.kind = WRITE & u.old = 0 then
      if !has_mid then
        if mid_room >= 1 & leaf_room >= 1 then
          ref_mid_free  := ref_mid_free - 1;
          ref_leaf_free := ref_leaf_free - 1;
          new_mid := true;
        else
          reject := true;
        end;
      elsif !RefLeafInUse(u.book, u.root, u.mid) then
        if ref_leaf_free >= 1 then
          ref_leaf_free := ref_leaf_free - 1;
        else
          reject := true;
        end;
      end;
    end;

    -- The leaf that emptied the mid node came back in frame k, in time for a
    -- leaf under an existing mid node, so a taker is never short of nodes
    assert !(takeover & reject) "update that took a mid node over rejected for no free node";

    -- every accepted update takes a sequence number, a delete of an absent
    -- level too
    if !reject then
      ref_sequence := SEQUENCES + 1 - ref_sequence;
      if u.kind = WRITE then
        u.seq := ref_sequence;
        ref_level[u.book][u.root][u.mid][u.slot] := u.seq;
      else
        ref_level[u.book][u.root][u.mid][u.slot] := 0;
        if u.old > 0 & !RefLeafInUse(u.book, u.root, u.mid) then
          ref_leaf_free := ref_leaf_free + 1;
          ref_leaf_late := ref_leaf_late + 1;
        end;
      end;
    end;

    if (has_mid | new_mid) & !RefMidInUse(u.book, u.root) then
      ref_pending   := true;
      ref_pend_book := u.book;
      ref_pend_root := u.root;
    end;
  end;

  if u.live then
    if Walks(u) then
      RefTop(u.book, u.expect);
      u.expect.reject := reject;
    else
      undefine u.expect;
      u.expect.mid_free  := ref_mid_free;
      u.expect.leaf_free := ref_leaf_free;
    end;
  end;
end;

-- =============================================================================
-- Node allocator
-- =============================================================================

procedure AllocMid(var node : mid_node_t);
begin
  undefine node;
  for n : mid_node_t do
    if isundefined(node) & mid_free[n] then node := n; end;
  end;
  assert !isundefined(node) "mid count above zero with no free mid node";
  mid_free[node] := false;
  mid_count := mid_count - 1;
end;

procedure AllocLeaf(var node : leaf_node_t);
begin
  undefine node;
  for n : leaf_node_t do
    if isundefined(node) & leaf_free[n] then node := n; end;
  end;
  assert !isundefined(node) "leaf count above zero with no free leaf node";
  leaf_free[node] := false;
  leaf_count := leaf_count - 1;
end;

procedure FreeMid(node : mid_node_t);
begin
  assert !mid_free[node] "mid node freed twice";
  mid_free[node] := true;
  mid_count := mid_count + 1;
end;

procedure FreeLeaf(node : leaf_node_t);
begin
  assert !leaf_free[node] "leaf node freed twice";
  leaf_free[node] := true;
  leaf_count := leaf_count + 1;
end;

-- =============================================================================
-- Walker and descender
-- =============================================================================

-- Record bank read and select, after which the update leaves the pipeline.
-- Only walking updates are still in flight here.
procedure ReadRecord(var u : update_t; var record_read : boolean);
begin
  if !u.found.empty then
    record_read := true;
    CopySeq(u.found.seq, rec_mem[u.found.slot][u.best_leaf]);
    assert !isundefined(u.found.seq) "descender selects an undefined record";
    assert u.found.seq = u.expect.seq "top of book differs from the reference (record)";
  end;
  undefine u;
  u.live := false;
end;

-- Update u is in its cycle c, and v is the update one frame ahead when ahead is
-- true. Every cycle handles the oldest update first, so v has already done its
-- own part of the cycle, which is how a change known in the same cycle (the
-- final root bit) reaches u.
procedure Step(c : cycle_t; var u : update_t; ahead : boolean; var v : update_t;
               var mid_alloc : boolean; var leaf_alloc : boolean;
               var mid_release : boolean; var mid_released : mid_node_t;
               var leaf_release : boolean; var leaf_released : leaf_node_t;
               var record_read : boolean; var record_write : boolean);
var best : -1..7;
    same : boolean;
begin
  switch c

  -- ---------------------------------------------------------------------------
  -- RB and RP read
  -- ---------------------------------------------------------------------------
  case 0:
    if Walks(u) then
      if book_valid[u.book] then
        u.root_map := rb_mem[u.book];
      else
        ClearRoots(u.root_map);
      end;
    end;
    if Keyed(u) then
      u.rp_word := rp_mem[u.book];
    end;

  -- ---------------------------------------------------------------------------
  -- Pending root bit, root hit, cycle-1 allocation
  -- ---------------------------------------------------------------------------
  case 1:
    if Walks(u) & ahead then
      if Keyed(v) & v.book = u.book then
        if FIX_DR2 = 1 then
          u.root_map[v.root] := v.holds_mid;
        else
          u.root_map := v.root_early;
          u.root_map[v.root] := v.holds_mid;
        end;
      end;
    end;
    if FIX_DR2 = 0 & Walks(u) then
      u.root_early := u.root_map;
    end;

    if Keyed(u) then
      assert !isundefined(u.root_map[u.root]) "root bit undefined at the root hit";
      if u.root_map[u.root] then
        CopyMidNode(u.mid_node, u.rp_word[u.root]);
        assert !isundefined(u.mid_node) "root hit through an RP field that holds no live node";
        u.holds_mid := true;

        -- a hit on the pending bit takes the node over
        if ahead then
          if Keyed(v) & v.holds_mid & v.book = u.book & v.root = u.root then
            v.handed := true;
          end;
        end;

      elsif u.kind = WRITE then
        if mid_count >= 1 & leaf_count >= 1 then
          AllocMid(u.mid_node);
          AllocLeaf(u.leaf_node);
          mid_alloc  := true;
          leaf_alloc := true;
          u.holds_mid  := true;
          u.mid_new    := true;
          u.holds_leaf := true;
          u.leaf_new   := true;
          if FIX_BOOK_VALID = 0 then
            book_valid[u.book] := true;
          end;
        else
          u.reject := true;
        end;
      end;
    end;

  -- ---------------------------------------------------------------------------
  -- Final root bit of the update ahead, RP write, MB and MP read
  -- ---------------------------------------------------------------------------
  case 2:
    if Walks(u) & ahead then
      if Keyed(v) & v.book = u.book then
        u.root_map[v.root] := v.root_map[v.root];
      end;
    end;
    if u.holds_mid then
      if u.mid_new then
        rp_mem[u.book] := u.rp_word;
        rp_mem[u.book][u.root] := u.mid_node;
      else
        u.mid_map := mb_mem[u.mid_node];
        CopyLeafNode(u.leaf_ptr, mp_mem[u.mid][u.mid_node]);
      end;
    end;
    undefine u.rp_word;

  -- ---------------------------------------------------------------------------
  -- Mid forward, mid hit, cycle-3 allocation
  -- ---------------------------------------------------------------------------
  case 3:
    if u.holds_mid then
      if u.mid_new then
        ClearMids(u.mid_map);
      elsif ahead then
        same := Keyed(v) & v.holds_mid;
        if same then same := v.mid_node = u.mid_node; end;
        if same then
          if FIX_NEW_MID = 1 & v.mid_new then
            ClearMids(u.mid_map);
          end;
          u.mid_map[v.mid] := v.mid_map[v.mid];
          if v.leaf_new & (FIX_DR3_BANK = 0 | v.mid = u.mid) then
            u.leaf_ptr := v.leaf_node;
          end;
        end;
      end;

      assert !isundefined(u.mid_map[u.mid]) "mid bit undefined at the mid hit";
      if u.mid_map[u.mid] then
        CopyLeafNode(u.leaf_node, u.leaf_ptr);
        assert !isundefined(u.leaf_node) "mid hit through an MP field that holds no live node";
        u.holds_leaf := true;
      elsif !u.leaf_new & u.kind = WRITE then
        if leaf_count >= 1 then
          AllocLeaf(u.leaf_node);
          leaf_alloc := true;
          u.holds_leaf := true;
          u.leaf_new   := true;
        else
          u.reject := true;
        end;
      end;
      undefine u.leaf_ptr;
    end;

    if Keyed(u) then
      assert u.reject = u.expect.reject "pool reject differs from the interface rule";
      undefine u.reject;
      undefine u.expect.reject;
    end;

  -- ---------------------------------------------------------------------------
  -- LB and REC read, status sample
  -- ---------------------------------------------------------------------------
  case 4:
    if u.holds_leaf & !u.leaf_new then
      u.leaf_map := lb_mem[u.leaf_node];
      CopySeq(u.rec, rec_mem[u.slot][u.leaf_node]);
    end;
    if u.kind = STATUS then
      assert mid_count = u.expect.mid_free "status read reports a wrong free mid count";
      assert leaf_count = u.expect.leaf_free "status read reports a wrong free leaf count";
      undefine u;
      u.live := false;
    end;

  -- ---------------------------------------------------------------------------
  -- Leaf forward, new leaf bitmap and record
  -- ---------------------------------------------------------------------------
  case 5:
    if u.holds_leaf then
      if u.leaf_new then
        ClearSlots(u.leaf_map);
        undefine u.rec;
      elsif ahead then
        same := v.holds_leaf;
        if same then same := v.leaf_node = u.leaf_node; end;
        if same then
          if FIX_NEW_LEAF = 1 & v.leaf_new then
            ClearSlots(u.leaf_map);
            undefine u.rec;
          end;
          if FIX_LB_WHOLE = 1 then
            u.leaf_map := v.leaf_map;
          else
            u.leaf_map[v.slot] := v.leaf_map[v.slot];
          end;
          if FIX_DR3_SLOT = 0 | v.slot = u.slot then
            CopySeq(u.rec, v.rec);
          end;
        end;
      end;

      -- the walker's view of its level must be the reference level
      assert !isundefined(u.leaf_map[u.slot]) "leaf bit undefined at the level lookup";
      assert u.leaf_map[u.slot] = (u.old > 0) "walker sees a level that differs from the reference";
      if u.old > 0 then
        assert !isundefined(u.rec) "walker reads an undefined record for a present level";
        assert u.rec = u.old "walker reads a record that differs from the reference";
      end;

      if u.kind = WRITE then
        u.leaf_map[u.slot] := true;
        u.rec := u.seq;
        u.written := true;
      elsif u.old > 0 then
        u.leaf_map[u.slot] := false;
        undefine u.rec;
        u.written := true;
      end;

      if LeafEmpty(u.leaf_map) then
        u.leaf_freed := true;
        if FIX_DR4 = 0 then
          leaf_release  := true;
          leaf_released := u.leaf_node;
        end;
      end;
    end;
    undefine u.old;

  -- ---------------------------------------------------------------------------
  -- New mid and root bitmaps, frees
  -- ---------------------------------------------------------------------------
  case 6:
    if u.holds_mid then
      if u.holds_leaf then
        u.mid_map[u.mid] := !u.leaf_freed;
      end;
      if MidEmpty(u.mid_map) then
        u.root_map[u.root] := FIX_DR1 = 0 & u.handed;
        if !u.handed then
          u.mid_freed  := true;
          mid_release  := true;
          mid_released := u.mid_node;
        end;
      else
        u.root_map[u.root] := true;
      end;
    end;
    if u.leaf_freed & FIX_DR4 = 1 then
      leaf_release  := true;
      leaf_released := u.leaf_node;
    end;

  -- ---------------------------------------------------------------------------
  -- RB and MB write, root encode, RP read
  -- ---------------------------------------------------------------------------
  case 7:
    if Keyed(u) then
      rb_mem[u.book] := u.root_map;
      if FIX_BOOK_VALID = 1 then
        book_valid[u.book] := true;
      end;
    end;

    -- The words of a freed node are dead. The model undefines them, so any
    -- later read before a new allocation fails.
    if u.mid_freed then
      undefine mb_mem[u.mid_node];
    elsif u.holds_mid then
      mb_mem[u.mid_node] := u.mid_map;
    end;

    if Walks(u) then
      undefine u.found;
      best := BestRoot(u.book, u.root_map);
      if best < 0 then
        u.found.empty := true;
      else
        u.found.empty := false;
        u.found.root  := best;
        CopyMidNode(u.best_mid, rp_mem[u.book][best]);
        assert !isundefined(u.best_mid) "descender follows an RP field that holds no live node";
      end;
    end;

    if u.mid_freed then
      undefine rp_mem[u.book][u.root];
    end;
    undefine u.root_map;
    undefine u.root_early;
    undefine u.root;
    undefine u.handed;

  -- ---------------------------------------------------------------------------
  -- MP write
  -- ---------------------------------------------------------------------------
  case 8:
    if u.leaf_new then
      mp_mem[u.mid][u.mid_node] := u.leaf_node;
    end;
    if u.leaf_freed then
      undefine mp_mem[u.mid][u.mid_node];
    end;
    undefine u.mid_map;
    undefine u.mid_new;

  -- ---------------------------------------------------------------------------
  -- LB and REC write, MB and MP read, mid encode and leaf pointer select
  -- ---------------------------------------------------------------------------
  case 9:
    if u.leaf_freed then
      undefine lb_mem[u.leaf_node];
    elsif u.written then
      lb_mem[u.leaf_node] := u.leaf_map;
    end;
    if u.written then
      if u.kind = WRITE then
        rec_mem[u.slot][u.leaf_node] := u.rec;
        record_write := true;
      else
        undefine rec_mem[u.slot][u.leaf_node];
      end;
    end;

    if Walks(u) then
      if !u.found.empty then
        best := BestMid(u.book, mb_mem[u.best_mid]);
        if best < 0 then
          undefine u.found;
          u.found.empty := true;
        else
          u.found.mid := best;
          CopyLeafNode(u.best_leaf, mp_mem[best][u.best_mid]);
          assert !isundefined(u.best_leaf) "descender follows an MP field that holds no live node";
        end;
      end;
      undefine u.best_mid;
    end;

  -- ---------------------------------------------------------------------------
  -- Walker done
  -- ---------------------------------------------------------------------------

  -- The update behind takes the final leaf bitmap and record in this update's
  -- cycle 9, so the walker words are dropped only now
  case 10:
    u.holds_mid  := false;
    u.holds_leaf := false;
    undefine u.mid_node;
    undefine u.leaf_node;
    undefine u.mid_new;
    undefine u.leaf_new;
    undefine u.handed;
    undefine u.leaf_map;
    undefine u.rec;
    undefine u.written;
    undefine u.leaf_freed;
    undefine u.mid_freed;
    undefine u.root;
    undefine u.mid;
    undefine u.slot;
    undefine u.seq;
    undefine u.old;

  -- ---------------------------------------------------------------------------
  -- LB read, leaf encode, price
  -- ---------------------------------------------------------------------------
  case 11:
    if Walks(u) then
      if !u.found.empty then
        best := BestSlot(u.book, lb_mem[u.best_leaf]);
        if best < 0 then
          undefine u.found;
          u.found.empty := true;
        else
          u.found.slot := best;
        end;
      end;

      assert u.found.empty = u.expect.empty "top of book differs from the reference (empty book)";
      if !u.expect.empty then
        assert u.found.root = u.expect.root
             & u.found.mid  = u.expect.mid
             & u.found.slot = u.expect.slot "top of book differs from the reference (price)";
      end;
    end;

    -- A later record read needs only the slot, the leaf node and the
    -- expected record
    if RECORD_READ > 11 then
      undefine u.kind;
      undefine u.book;
      undefine u.reject;
      undefine u.expect.reject;
      undefine u.found.root;
      undefine u.found.mid;
      undefine u.expect.empty;
      undefine u.expect.root;
      undefine u.expect.mid;
      undefine u.expect.slot;
    end;

  else
  end;

  if c = RECORD_READ then
    ReadRecord(u, record_read);
  end;
end;

-- =============================================================================
-- Clock
-- =============================================================================

procedure Cycle(phase : phase_t);
var record_read   : boolean;
    record_write  : boolean;
    mid_alloc     : boolean;
    leaf_alloc    : boolean;
    mid_release   : boolean;
    mid_released  : mid_node_t;
    leaf_release  : boolean;
    leaf_released : leaf_node_t;
    none          : update_t;
begin
  record_read  := false;
  record_write := false;
  mid_alloc    := false;
  leaf_alloc   := false;
  mid_release  := false;
  leaf_release := false;
  undefine mid_released;
  undefine leaf_released;
  undefine none;
  none.live := false;

  for k : age_t do
    alias a : LAST_AGE-k do
      if stage[a].live then
        if a < LAST_AGE then
          if stage[a+1].live then
            Step(4*a + phase, stage[a], true, stage[a+1], mid_alloc, leaf_alloc,
                 mid_release, mid_released, leaf_release, leaf_released,
                 record_read, record_write);
          else
            Step(4*a + phase, stage[a], false, none, mid_alloc, leaf_alloc,
                 mid_release, mid_released, leaf_release, leaf_released,
                 record_read, record_write);
          end;
        else
          Step(4*a + phase, stage[a], false, none, mid_alloc, leaf_alloc,
               mid_release, mid_released, leaf_release, leaf_released,
               record_read, record_write);
        end;
      end;
    end;
  end;

  -- The record banks share one address bus and one port each, so a record
  -- read and a record write in one cycle collide on every bank
  assert !(record_read & record_write) "record banks read and written in one cycle";

  -- Frees land at the end of the cycle. With frees on phase 2 and allocations
  -- on phases 1 and 3 they never meet. The allocator without the DR-4 fix
  -- makes one change a cycle and serves the allocation first.
  if FIX_DR4 = 1 then
    assert !(mid_release & mid_alloc) & !(leaf_release & leaf_alloc)
           "a free and an allocation of one pool met in one cycle";
  end;
  if mid_release then
    if FIX_DR4 = 1 | !mid_alloc then FreeMid(mid_released); end;
  end;
  if leaf_release then
    if FIX_DR4 = 1 | !leaf_alloc then FreeLeaf(leaf_released); end;
  end;
end;

-- =============================================================================
-- Ownership
-- =============================================================================

function CountsMatch() : boolean;
var n : 0..MID_NODES + LEAF_NODES;
begin
  n := 0;
  for i : mid_node_t do if mid_free[i] then n := n + 1; end; end;
  if n != mid_count then return false; end;
  n := 0;
  for i : leaf_node_t do if leaf_free[i] then n := n + 1; end; end;
  return n = leaf_count;
end;

-- A node that an update in flight still holds, and has not freed itself,
-- must not be free. The hold ends with the walker's last write in cycle 9.
function HeldNodesInUse(phase : phase_t) : boolean;
begin
  for a : age_t do
    if stage[a].live & 4*a + phase < 9 then
      if Keyed(stage[a]) then
        if stage[a].holds_mid then
          if !stage[a].mid_freed & mid_free[stage[a].mid_node] then return false; end;
        end;
        if stage[a].holds_leaf then
          if !stage[a].leaf_freed & leaf_free[stage[a].leaf_node] then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

function Quiet() : boolean;
begin
  for a : age_t do
    if stage[a].live then return false; end;
  end;
  return true;
end;

-- With nothing in flight every node is free or referenced exactly once, no
-- referenced node is empty, and the trie holds the reference levels
function AtRest() : boolean;
var mid_refs  : array[mid_node_t] of 0..BOOKS*ROOTS;
    leaf_refs : array[leaf_node_t] of 0..MID_NODES*MIDS;
    n         : mid_node_t;
    l         : leaf_node_t;
    present   : boolean;
    pending   : 0..1;
begin
  for i : mid_node_t do mid_refs[i] := 0; end;
  for i : leaf_node_t do leaf_refs[i] := 0; end;

  for b : book_t do
    for r : root_t do
      present := false;
      if book_valid[b] then
        if isundefined(rb_mem[b][r]) then return false; end;
        present := rb_mem[b][r];
      end;
      if present then
        if isundefined(rp_mem[b][r]) then return false; end;
        n := rp_mem[b][r];
        mid_refs[n] := mid_refs[n] + 1;
        if MidEmpty(mb_mem[n]) then return false; end;
      end;
      for m : mid_t do
        if present then
          if mb_mem[n][m] then
            if isundefined(mp_mem[m][n]) then return false; end;
            l := mp_mem[m][n];
            leaf_refs[l] := leaf_refs[l] + 1;
            if LeafEmpty(lb_mem[l]) then return false; end;
            for s : slot_t do
              if lb_mem[l][s] then
                if isundefined(rec_mem[s][l]) then return false; end;
                if rec_mem[s][l] != ref_level[b][r][m][s] then return false; end;
              else
                if ref_level[b][r][m][s] != 0 then return false; end;
              end;
            end;
          else
            if RefLeafInUse(b, r, m) then return false; end;
          end;
        else
          if RefLeafInUse(b, r, m) then return false; end;
        end;
      end;
    end;
  end;

  for i : mid_node_t do
    if mid_free[i] then
      if mid_refs[i] != 0 then return false; end;
    else
      if mid_refs[i] != 1 then return false; end;
    end;
  end;
  for i : leaf_node_t do
    if leaf_free[i] then
      if leaf_refs[i] != 0 then return false; end;
    else
      if leaf_refs[i] != 1 then return false; end;
    end;
  end;

  -- the reference counts the pending mid node as in use until the next frame
  if ref_pending then pending := 1; else pending := 0; end;
  return mid_count = ref_mid_free + pending & leaf_count = ref_leaf_free;
end;

-- =============================================================================
-- Frames
-- =============================================================================

procedure Frame(live : boolean; kind : kind_t; b : book_t; r : root_t;
                m : mid_t; s : slot_t);
begin
  assert !stage[LAST_AGE].live "update still in flight after its answer cycle";
  for a := LAST_AGE to 1 by -1 do
    stage[a] := stage[a-1];
  end;

  undefine stage[0];
  alias u : stage[0] do
    u.live := live;
    if live then
      u.kind := kind;
      if kind != STATUS then u.book := b; end;
      if kind = WRITE | kind = DELETE then
        u.root := r;
        u.mid  := m;
        u.slot := s;
      end;
      u.holds_mid  := false;
      u.mid_new    := false;
      u.handed     := false;
      u.holds_leaf := false;
      u.leaf_new   := false;
      u.reject     := false;
      u.written    := false;
      u.leaf_freed := false;
      u.mid_freed  := false;
    end;
    RefFrame(u);
  end;

  -- a held node that is free for one cycle only would be missed by the
  -- invariants, which see frame boundaries
  for p : phase_t do
    Cycle(p);
    assert HeldNodesInUse(p) "node held by an update in flight is free";
  end;
end;

-- =============================================================================
-- Power-up and reset
-- =============================================================================

startstate "reset"
begin
  undefine rb_mem;
  undefine rp_mem;
  undefine mb_mem;
  undefine mp_mem;
  undefine lb_mem;
  undefine rec_mem;

  for b : book_t do book_valid[b] := false; end;
  for n : mid_node_t do mid_free[n] := true; end;
  for n : leaf_node_t do leaf_free[n] := true; end;
  mid_count  := MID_NODES;
  leaf_count := LEAF_NODES;

  undefine stage;
  for a : age_t do stage[a].live := false; end;

  for b : book_t do
    for r : root_t do
      for m : mid_t do
        for s : slot_t do ref_level[b][r][m][s] := 0; end;
      end;
    end;
  end;
  ref_mid_free  := MID_NODES;
  ref_leaf_free := LEAF_NODES;
  ref_mid_late  := 0;
  ref_leaf_late := 0;
  ref_pending   := false;
  undefine ref_pend_book;
  undefine ref_pend_root;
  ref_sequence  := SEQUENCES;
end;

-- =============================================================================
-- Packets, one frame a rule
-- =============================================================================

ruleset b : book_t; r : root_t; m : mid_t; s : slot_t do
  rule "write"
    b = FULL_BOOK | r + m + s = 0
  ==>
  begin
    Frame(true, WRITE, b, r, m, s);
  end;
end;

ruleset b : book_t; r : root_t; m : mid_t; s : slot_t do
  rule "delete"
    b = FULL_BOOK | r + m + s = 0
  ==>
  begin
    Frame(true, DELETE, b, r, m, s);
  end;
end;

ruleset b : book_t do
  rule "range reject"
  begin
    Frame(true, RANGE, b, 0, 0, 0);
  end;
end;

rule "status read"
begin
  Frame(true, STATUS, 0, 0, 0, 0);
end;

rule "idle"
begin
  Frame(false, STATUS, 0, 0, 0, 0);
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "free counts equal the free bitmaps"
  CountsMatch();

invariant "no node is free while an update holds it"
  HeldNodesInUse(3);

invariant "at rest every node is free or referenced once and the trie matches"
  !Quiet() | AtRest();

liveness "the pipeline drains"
  Quiet();
