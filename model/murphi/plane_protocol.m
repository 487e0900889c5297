-- ============================================================================
-- plane_protocol.m  -  plane credit, end event and lane merge protocol
-- ============================================================================

-- The model scales the block down to two slices, two lanes, a two-entry plane
-- cache and tags modulo 8.  Every tag also carries a ghost value modulo 16, so a
-- hardware comparison that aliases (true distance of 8 or more) differs from
-- the same comparison on the ghost values and is reported.  Ghost values are
-- kept relative to the last plane setup sent, which is always 0, and every
-- stored tag moves down by one when a plane is sent.  States that differ only
-- by a tag offset are then one state.

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  SLICES       : 2;
  LANES        : 2;
  TAG_SPACE    : 8;
  GHOST_SPACE  : 16;
  CACHE        : 2;
  MAX_PLANES   : 2;
  PRIM_DEPTH   : 1;
  SETUP_DEPTH  : 2;
  TOP_DEPTH    : 1;
  LANE_DEPTH   : 2;

  -- false gives the original plan rule: an end event retires without waiting
  END_WAITS_FOR_PLANE : true;
  -- false lets any later end tag replace the tail's end tag
  MERGE_LIMIT         : true;
  -- false takes a slice's head result without looking at its lane number
  LANE_CHECK          : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  slice_t  : scalarset(SLICES);
  lane_t   : 0..LANES-1;
  ghost_t  : 0..GHOST_SPACE-1;
  size_t   : 1..MAX_PLANES;
  kind_t   : enum { QUAD, PRIM_END, BIN_END };

  entry_t : record
    kind   : kind_t;
    lane   : lane_t;
    tag    : ghost_t;
    split  : boolean;
    second : ghost_t;
    retire : boolean;
    endtag : ghost_t;
  end;

  top_queue_t : record
    count : 0..TOP_DEPTH;
    slot  : array [0..TOP_DEPTH-1] of entry_t;
    base  : ghost_t;
  end;

  lane_entry_t : record
    binend : boolean;
    slice  : slice_t;
  end;

  lane_queue_t : record
    count   : 0..LANE_DEPTH;
    slot    : array [0..LANE_DEPTH-1] of lane_entry_t;
  end;

  front_t : record
    prim_count  : 0..PRIM_DEPTH;
    prim_size   : array [0..PRIM_DEPTH-1] of size_t;
    setup_taken : 0..PRIM_DEPTH;
    rast_taken  : 0..PRIM_DEPTH;
    open        : boolean;
    open_base   : ghost_t;
    open_size   : size_t;
    rast_next   : ghost_t;
    top         : array [slice_t] of top_queue_t;
    lane        : array [lane_t] of lane_queue_t;
  end;

  slice_state_t : record
    retired      : ghost_t;
    newest       : ghost_t;
    plane_valid  : boolean;
    plane_tag    : ghost_t;
    lookup_valid : boolean;
    lookup       : entry_t;
    eval_valid   : boolean;
    eval         : entry_t;
  end;

  setup_t : record
    count : 0..SETUP_DEPTH;
  end;

var
  front : front_t;
  setup : setup_t;
  slice : array [slice_t] of slice_state_t;

-- ============================================================================
-- Tag arithmetic
-- ============================================================================

function hw(g : ghost_t) : 0..TAG_SPACE-1;
begin
  return g % TAG_SPACE;
end;

function hw_dist(later : ghost_t; earlier : ghost_t) : 0..TAG_SPACE-1;
begin
  return (hw(later) + TAG_SPACE - hw(earlier)) % TAG_SPACE;
end;

function ghost_dist(later : ghost_t; earlier : ghost_t) : 0..GHOST_SPACE-1;
begin
  return (later + GHOST_SPACE - earlier) % GHOST_SPACE;
end;

function ghost_add(g : ghost_t; n : 0..GHOST_SPACE) : ghost_t;
begin
  return (g + n) % GHOST_SPACE;
end;

-- Last plane sent by setup, the reference of every stored tag
const
  SENT : 0;

procedure step_down(var g : ghost_t);
begin
  if !isundefined(g) then
    g := (g + GHOST_SPACE - 1) % GHOST_SPACE;
  end;
end;

procedure step_down_entry(var e : entry_t);
begin
  step_down(e.tag);
  step_down(e.second);
  step_down(e.endtag);
end;

procedure rebase();
begin
  step_down(front.open_base);
  step_down(front.rast_next);
  for s : slice_t do
    step_down(front.top[s].base);
    for i := 0 to TOP_DEPTH-1 do
      step_down_entry(front.top[s].slot[i]);
    end;
    step_down(slice[s].retired);
    step_down(slice[s].newest);
    step_down(slice[s].plane_tag);
    step_down_entry(slice[s].lookup);
    step_down_entry(slice[s].eval);
  end;
end;

-- Residency as the slice logic computes it, on 3-bit tags
function hw_resident(s : slice_t; g : ghost_t) : boolean;
var
  offset : 0..TAG_SPACE-1;
begin
  offset := hw_dist(g, slice[s].retired);
  return offset >= 1 & offset <= hw_dist(slice[s].newest, slice[s].retired);
end;

-- Residency on ghost tags: the plane with this sequence number is in the cache
function true_resident(s : slice_t; g : ghost_t) : boolean;
var
  offset : 0..GHOST_SPACE-1;
  used   : 0..GHOST_SPACE-1;
begin
  offset := ghost_dist(g, slice[s].retired);
  used   := ghost_dist(slice[s].newest, slice[s].retired);
  return used < GHOST_SPACE / 2 & offset >= 1 & offset <= used;
end;

function lookup_agrees(s : slice_t; g : ghost_t) : boolean;
begin
  return hw_resident(s, g) = true_resident(s, g);
end;

-- ============================================================================
-- Crossbar and rasterizer
-- ============================================================================

procedure prim_compact(var f : front_t);
begin
  while f.setup_taken > 0 & f.rast_taken > 0 do
    for i := 0 to PRIM_DEPTH-1 do
      if i + 1 < f.prim_count then
        f.prim_size[i] := f.prim_size[i+1];
      else
        undefine f.prim_size[i];
      end;
    end;
    f.prim_count  := f.prim_count - 1;
    f.setup_taken := f.setup_taken - 1;
    f.rast_taken  := f.rast_taken - 1;
  end;
end;

-- The old tail closes to merging when an entry is appended behind it
function top_append(var f : front_t; s : slice_t; e : entry_t) : boolean;
begin
  if f.top[s].count = TOP_DEPTH then
    return false;
  end;
  if f.top[s].count > 0 then
    if f.top[s].slot[f.top[s].count-1].retire then
      f.top[s].base := f.top[s].slot[f.top[s].count-1].endtag;
    end;
  end;
  f.top[s].slot[f.top[s].count] := e;
  f.top[s].count := f.top[s].count + 1;
  return true;
end;

-- End event for one slice: ride on the tail, or take a slot.  With the merge
-- limit an end tag may only be replaced within CACHE planes of the last end tag
-- that can no longer merge, or the slice waits for a plane setup never sends.
function post_event(var f : front_t; s : slice_t; endtag : ghost_t) : boolean;
var
  e : entry_t;
begin
  if f.top[s].count > 0 then
    if !MERGE_LIMIT | hw_dist(endtag, f.top[s].base) <= CACHE then
      f.top[s].slot[f.top[s].count-1].retire := true;
      f.top[s].slot[f.top[s].count-1].endtag := endtag;
      return true;
    end;
  end;
  undefine e;
  e.kind   := PRIM_END;
  e.retire := true;
  e.endtag := endtag;
  return top_append(f, s, e);
end;

procedure lane_pop(k : lane_t);
begin
  for i := 0 to LANE_DEPTH-1 do
    if i + 1 < front.lane[k].count then
      front.lane[k].slot[i] := front.lane[k].slot[i+1];
    else
      undefine front.lane[k].slot[i];
    end;
  end;
  front.lane[k].count := front.lane[k].count - 1;
end;

procedure lane_push(k : lane_t; binend : boolean);
begin
  front.lane[k].slot[front.lane[k].count].binend := binend;
  front.lane[k].count := front.lane[k].count + 1;
end;

-- Next primitive: the open one, or the first the rasterizer has not taken
function prim_ready() : boolean;
begin
  return front.open | front.rast_taken < front.prim_count;
end;

procedure open_prim();
begin
  if !front.open then
    front.open       := true;
    front.open_size  := front.prim_size[front.rast_taken];
    front.open_base  := front.rast_next;
    front.rast_next  := ghost_add(front.rast_next, front.open_size);
    front.rast_taken := front.rast_taken + 1;
  end;
end;

procedure close_prim();
begin
  front.open := false;
  undefine front.open_base;
  undefine front.open_size;
  prim_compact(front);
end;

function next_size() : size_t;
begin
  return front.open ? front.open_size : front.prim_size[front.rast_taken];
end;

function next_endtag() : ghost_t;
begin
  return front.open ? ghost_add(front.open_base, front.open_size - 1)
                    : ghost_add(front.rast_next, front.prim_size[front.rast_taken] - 1);
end;

function can_post(s : slice_t; endtag : ghost_t) : boolean;
begin
  if front.top[s].count > 0 then
    if !MERGE_LIMIT | hw_dist(endtag, front.top[s].base) <= CACHE then
      return true;
    end;
  end;
  return front.top[s].count < TOP_DEPTH;
end;

-- ============================================================================
-- Slice helpers
-- ============================================================================

function entry_ready(s : slice_t; e : entry_t) : boolean;
var
  ready : boolean;
begin
  ready := true;
  if e.kind = QUAD then
    ready := hw_resident(s, e.tag);
    if e.split then
      ready := ready & hw_resident(s, e.second);
    end;
  end;
  if e.retire & END_WAITS_FOR_PLANE then
    ready := ready & hw_resident(s, e.endtag);
  end;
  return ready;
end;

function entry_agrees(s : slice_t; e : entry_t) : boolean;
var
  agree : boolean;
begin
  agree := true;
  if e.kind = QUAD then
    agree := lookup_agrees(s, e.tag);
    if e.split then
      agree := agree & lookup_agrees(s, e.second);
    end;
  end;
  if e.retire & END_WAITS_FOR_PLANE then
    agree := agree & lookup_agrees(s, e.endtag);
  end;
  return agree;
end;

function beyond(s : slice_t; g : ghost_t) : boolean;
begin
  return hw_dist(g, slice[s].retired) > CACHE;
end;

function exists_beyond(s : slice_t; e : entry_t) : boolean;
begin
  if e.kind = QUAD then
    if beyond(s, e.tag) then
      return true;
    end;
    if e.split then
      if beyond(s, e.second) then
        return true;
      end;
    end;
  end;
  if e.retire & END_WAITS_FOR_PLANE then
    return beyond(s, e.endtag);
  end;
  return false;
end;

-- A quad still ahead of evaluate needs a plane in (from, through]
function needs_plane(e : entry_t; from : ghost_t; through : ghost_t) : boolean;
var
  span : 0..GHOST_SPACE-1;
begin
  if e.kind != QUAD then
    return false;
  end;
  span := ghost_dist(through, from);
  if ghost_dist(e.tag, from) >= 1 & ghost_dist(e.tag, from) <= span then
    return true;
  end;
  if e.split then
    if ghost_dist(e.second, from) >= 1 & ghost_dist(e.second, from) <= span then
      return true;
    end;
  end;
  return false;
end;

-- Retire through the end tag as the entry leaves evaluate
procedure leave_evaluate(s : slice_t);
begin
  alias e : slice[s].eval do
    if e.retire then
      if slice[s].lookup_valid then
        if needs_plane(slice[s].lookup, slice[s].retired, e.endtag) then
          error "plane retired while a quad at lookup needs it";
        end;
      end;
      for i := 0 to TOP_DEPTH-1 do
        if i < front.top[s].count then
          if needs_plane(front.top[s].slot[i], slice[s].retired, e.endtag) then
            error "plane retired while a queued quad needs it";
          end;
        end;
      end;
      slice[s].retired := e.endtag;
    end;
  end;
  slice[s].eval_valid := false;
  undefine slice[s].eval;
end;

-- ============================================================================
-- Initial state
-- ============================================================================

startstate
begin
  undefine front;
  front.prim_count  := 0;
  front.setup_taken := 0;
  front.rast_taken  := 0;
  front.open        := false;
  front.rast_next   := 1;
  for s : slice_t do
    front.top[s].count := 0;
    front.top[s].base  := SENT;
  end;
  for k : lane_t do
    front.lane[k].count := 0;
  end;

  setup.count := 0;

  undefine slice;
  for s : slice_t do
    slice[s].retired      := SENT;
    slice[s].newest       := SENT;
    slice[s].plane_valid  := false;
    slice[s].lookup_valid := false;
    slice[s].eval_valid   := false;
  end;
end;

-- ============================================================================
-- Primitive source and setup
-- ============================================================================

ruleset size : size_t do
  rule "primitive issued"
    front.prim_count < PRIM_DEPTH
  ==>
  begin
    front.prim_size[front.prim_count] := size;
    front.prim_count := front.prim_count + 1;
  end;
end;

rule "setup accepts primitive"
  front.setup_taken < front.prim_count
  & setup.count + front.prim_size[front.setup_taken] <= SETUP_DEPTH
==>
begin
  setup.count := setup.count + front.prim_size[front.setup_taken];
  front.setup_taken := front.setup_taken + 1;
  prim_compact(front);
end;

-- Credit rule on 3-bit tags, planes in the broadcast register count as sent
rule "setup broadcasts plane"
  setup.count > 0
  & forall s : slice_t do
      hw_dist(SENT, slice[s].retired) < CACHE & !slice[s].plane_valid
    end
==>
begin
  rebase();
  setup.count := setup.count - 1;
  for s : slice_t do
    slice[s].plane_valid := true;
    slice[s].plane_tag   := SENT;
  end;
end;

-- ============================================================================
-- Rasterizer beat through the crossbar
-- ============================================================================

-- A beat of several lanes is taken as single-lane beats in lane order, with
-- nothing in between, which gives the same slice order.
ruleset k : lane_t do

  rule "primitive end beat"
    prim_ready() & forall s : slice_t do can_post(s, next_endtag()) end
  ==>
  var
    endtag : ghost_t;
    ok     : boolean;
  begin
    open_prim();
    endtag := ghost_add(front.open_base, front.open_size - 1);
    for s : slice_t do
      ok := post_event(front, s, endtag);
    end;
    close_prim();
  end;

  -- bin ends are sent on lane 0 only, to keep the state space small
  rule "bin end beat"
    k = 0 & !front.open & front.lane[k].count < LANE_DEPTH
    & forall s : slice_t do front.top[s].count < TOP_DEPTH end
  ==>
  var
    e  : entry_t;
    ok : boolean;
  begin
    for s : slice_t do
      undefine e;
      e.kind   := BIN_END;
      e.lane   := k;
      e.retire := false;
      ok := top_append(front, s, e);
    end;
    lane_push(k, true);
  end;

  -- plane 0 is the first plane, 1 a boundary quad on both planes
  ruleset owner : slice_t do
    ruleset plane : 0..1 do
      ruleset last : boolean do
        rule "quad beat"
          prim_ready()
          & (plane = 0 | next_size() = 2)
          & front.top[owner].count < TOP_DEPTH
          & front.lane[k].count < LANE_DEPTH
          & (last -> forall s : slice_t do s = owner | can_post(s, next_endtag()) end)
        ==>
        var
          e      : entry_t;
          endtag : ghost_t;
          ok     : boolean;
        begin
          open_prim();
          endtag := ghost_add(front.open_base, front.open_size - 1);
          undefine e;
          e.kind  := QUAD;
          e.lane  := k;
          e.tag   := front.open_base;
          e.split := plane = 1;
          if plane = 1 then
            e.second := ghost_add(front.open_base, 1);
          end;
          e.retire := last;
          if last then
            e.endtag := endtag;
          end;
          ok := top_append(front, owner, e);
          lane_push(k, false);
          front.lane[k].slot[front.lane[k].count-1].slice := owner;
          if last then
            for s : slice_t do
              if s != owner then
                ok := post_event(front, s, endtag);
              end;
            end;
            close_prim();
          end;
        end;
      end;
    end;
  end;

end;

-- ============================================================================
-- Slices
-- ============================================================================

ruleset s : slice_t do

  rule "plane arrives"
    slice[s].plane_valid
  ==>
  var
    tag : ghost_t;
  begin
    tag := slice[s].plane_tag;
    if END_WAITS_FOR_PLANE then
      if hw(tag) != hw(ghost_add(slice[s].newest, 1)) then
        error "plane arrived out of tag order";
      end;
      if hw_dist(slice[s].newest, slice[s].retired) + 1 > CACHE then
        error "plane arrived with no free cache entry";
      end;
    end;
    slice[s].newest := tag;
    slice[s].plane_valid := false;
    undefine slice[s].plane_tag;
  end;

  rule "entry enters plane lookup"
    front.top[s].count > 0 & !slice[s].lookup_valid
  ==>
  begin
    slice[s].lookup := front.top[s].slot[0];
    slice[s].lookup_valid := true;
    if front.top[s].count = 1 & front.top[s].slot[0].retire then
      front.top[s].base := front.top[s].slot[0].endtag;
    end;
    for i := 0 to TOP_DEPTH-1 do
      if i + 1 < front.top[s].count then
        front.top[s].slot[i] := front.top[s].slot[i+1];
      else
        undefine front.top[s].slot[i];
      end;
    end;
    front.top[s].count := front.top[s].count - 1;
  end;

  rule "entry leaves plane lookup"
    slice[s].lookup_valid & !slice[s].eval_valid & entry_ready(s, slice[s].lookup)
  ==>
  begin
    slice[s].eval := slice[s].lookup;
    slice[s].eval_valid := true;
    slice[s].lookup_valid := false;
    undefine slice[s].lookup;
  end;

  rule "end event leaves evaluate"
    slice[s].eval_valid & slice[s].eval.kind = PRIM_END
  ==>
  begin
    leave_evaluate(s);
  end;

end;

-- ============================================================================
-- Coverage merge
-- ============================================================================

-- A result leaves evaluate when its lane takes it
ruleset k : lane_t do

  rule "lane returns quad result"
    front.lane[k].count > 0
    & !front.lane[k].slot[0].binend
    & slice[front.lane[k].slot[0].slice].eval_valid
    & slice[front.lane[k].slot[0].slice].eval.kind != PRIM_END
    & (!LANE_CHECK | slice[front.lane[k].slot[0].slice].eval.lane = k)
  ==>
  begin
    alias r : slice[front.lane[k].slot[0].slice].eval do
      if r.kind != QUAD then
        error "lane took a bin-end result in place of a quad";
      end;
      if r.lane != k then
        error "lane returned another lane's quad";
      end;
    end;
    leave_evaluate(front.lane[k].slot[0].slice);
    lane_pop(k);
  end;

  rule "lane returns bin end"
    front.lane[k].count > 0
    & front.lane[k].slot[0].binend
    & forall s : slice_t do
        slice[s].eval_valid & slice[s].eval.kind = BIN_END & slice[s].eval.lane = k
      end
  ==>
  begin
    for s : slice_t do
      leave_evaluate(s);
    end;
    lane_pop(k);
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "resident window never larger than the cache"
  forall s : slice_t do
    hw_dist(slice[s].newest, slice[s].retired) <= CACHE
  end;

invariant "setup never counts more planes than the cache holds"
  forall s : slice_t do
    hw_dist(SENT, slice[s].retired) <= CACHE
  end;

invariant "retired never passes newest"
  forall s : slice_t do
    ghost_dist(slice[s].newest, slice[s].retired) <= CACHE
  end;

-- The credit rule sends at most CACHE planes past this slice's retired tag, so
-- an entry alone in the slice that waits for a plane further on never moves.
invariant "plane lookup never waits beyond the cache window"
  forall s : slice_t do
    (slice[s].lookup_valid & !slice[s].eval_valid)
    -> !exists_beyond(s, slice[s].lookup)
  end;

invariant "no tag aliasing at plane lookup"
  forall s : slice_t do
    slice[s].lookup_valid -> entry_agrees(s, slice[s].lookup)
  end;

liveness "every quad and event drains"
  forall s : slice_t do
    front.top[s].count = 0 & !slice[s].lookup_valid & !slice[s].eval_valid
  end
  & forall k : lane_t do
    front.lane[k].count = 0
  end;
