-- ============================================================================
-- slice_pipeline.m  -  slice order, forwarding and write buffer, cycle by cycle
-- ============================================================================

-- One rule is one clock cycle.  The only choice in a cycle is what the input
-- offers, so every interleaving of the stages is fixed by the pipeline itself.
-- Plane lookup and evaluate are left out: an access arrives with its new depth
-- already computed and meets the tables at the tile and clear lookup stage.

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  WORDS       : 3;
  SAMPLES     : 2;
  DEPTHS      : 3;
  CLEAR_DEPTH : 2;
  FULL_MASK   : 3;
  WB_DEPTH    : 1;
  BIN_QUADS   : 4;

  -- compare and select output into the forward mux of the next access
  C_FORWARD          : true;
  -- hierarchical-Z shortcut only with no access to the same tile in flight
  TILE_CHECK         : true;
  -- a word held in the write buffer is still read from SRAM
  READ_ON_BUFFER_HIT : true;
  -- a read waits while its bank's write buffer is full
  WB_FULL_STALL      : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  word_t   : 0..WORDS-1;
  bank_t   : 0..1;
  tile_t   : 0..1;
  sample_t : 0..SAMPLES-1;
  depth_t  : 0..DEPTHS-1;
  mask_t   : 0..FULL_MASK;
  data_t   : array [sample_t] of depth_t;
  short_t  : enum { NO_SHORTCUT, REJECT, ACCEPT };

  access_t : record
    word     : word_t;
    mask     : mask_t;
    depth    : depth_t;
    first    : boolean;
    second   : boolean;
    before   : data_t;
    expect   : mask_t;
    cleared  : boolean;
    read     : boolean;
    sram     : data_t;
    shortcut : short_t;
    data     : data_t;
    pass1    : mask_t;
    solo     : boolean;
  end;

  stage_t : record
    valid : boolean;
    op    : access_t;
  end;

  buffer_entry_t : record
    word : word_t;
    data : data_t;
  end;

  buffer_t : record
    count : 0..WB_DEPTH;
    slot  : array [0..WB_DEPTH-1] of buffer_entry_t;
  end;

  tile_state_t : record
    low  : depth_t;
    high : depth_t;
  end;

var
  sram        : array [word_t] of data_t;
  cleared     : array [word_t] of boolean;
  tile        : array [tile_t] of tile_state_t;
  wbuf        : array [bank_t] of buffer_t;
  lookup      : stage_t;
  dstage      : stage_t;
  cstage      : stage_t;
  pending     : stage_t;
  binend_wait : boolean;
  quads       : 0..BIN_QUADS;
  reference   : array [word_t] of data_t;

-- ============================================================================
-- Address map
-- ============================================================================

-- Word 0 and word 2 share bank 0, word 0 and word 1 share tile 0
function bank_of(w : word_t) : bank_t;
begin
  return w = 1 ? 1 : 0;
end;

function tile_of(w : word_t) : tile_t;
begin
  return w = 2 ? 1 : 0;
end;

function bit(m : mask_t; i : sample_t) : boolean;
begin
  return (m / (i = 0 ? 1 : 2)) % 2 = 1;
end;

function clear_word() : data_t;
var
  d : data_t;
begin
  for i : sample_t do
    d[i] := CLEAR_DEPTH;
  end;
  return d;
end;

-- ============================================================================
-- Depth test
-- ============================================================================

function pass_mask(mask : mask_t; depth : depth_t; stored : data_t) : mask_t;
var
  p : mask_t;
begin
  p := 0;
  for i : sample_t do
    if bit(mask, i) & depth < stored[i] then
      p := p + (i = 0 ? 1 : 2);
    end;
  end;
  return p;
end;

function merge(pass : mask_t; depth : depth_t; stored : data_t) : data_t;
var
  d : data_t;
begin
  for i : sample_t do
    d[i] := bit(pass, i) ? depth : stored[i];
  end;
  return d;
end;

-- ============================================================================
-- Write buffer
-- ============================================================================

function buffer_hit(w : word_t) : boolean;
begin
  alias b : wbuf[bank_of(w)] do
    for i := 0 to WB_DEPTH-1 do
      if i < b.count then
        if b.slot[i].word = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function buffer_data(w : word_t) : data_t;
var
  d : data_t;
begin
  undefine d;
  alias b : wbuf[bank_of(w)] do
    for i := 0 to WB_DEPTH-1 do
      if i < b.count then
        if b.slot[i].word = w then
          d := b.slot[i].data;
        end;
      end;
    end;
  end;
  return d;
end;

-- Value a read issued now would have to return
function visible(w : word_t) : data_t;
begin
  if buffer_hit(w) then
    return buffer_data(w);
  end;
  if cleared[w] then
    return clear_word();
  end;
  return sram[w];
end;

-- ============================================================================
-- Tile and clear lookup decisions
-- ============================================================================

function tile_busy(t : tile_t) : boolean;
begin
  return (dstage.valid & tile_of(dstage.op.word) = t)
       | (cstage.valid & tile_of(cstage.op.word) = t);
end;

-- Same word one stage ahead, forwarded from compare and select next cycle
function forward_coming(w : word_t) : boolean;
begin
  return C_FORWARD & dstage.valid & dstage.op.word = w
         & dstage.op.shortcut != REJECT;
end;

function decide_shortcut(a : access_t) : short_t;
begin
  if a.second then
    return NO_SHORTCUT;
  end;
  if TILE_CHECK & tile_busy(tile_of(a.word)) then
    return NO_SHORTCUT;
  end;
  if a.depth >= tile[tile_of(a.word)].high then
    return REJECT;
  end;
  if a.mask = FULL_MASK & a.depth < tile[tile_of(a.word)].low then
    return ACCEPT;
  end;
  return NO_SHORTCUT;
end;

function needs_read(a : access_t) : boolean;
begin
  if decide_shortcut(a) != NO_SHORTCUT then
    return false;
  end;
  if forward_coming(a.word) then
    return false;
  end;
  if cleared[a.word] then
    return false;
  end;
  if !READ_ON_BUFFER_HIT & buffer_hit(a.word) then
    return false;
  end;
  return true;
end;

-- Reads go first, except that a full buffer drains before its bank is read
function lookup_stalls() : boolean;
begin
  if !lookup.valid then
    return false;
  end;
  return WB_FULL_STALL & needs_read(lookup.op)
         & wbuf[bank_of(lookup.op.word)].count = WB_DEPTH;
end;

function input_open() : boolean;
begin
  return !pending.valid & !binend_wait & !lookup_stalls();
end;

-- ============================================================================
-- Reference model, applied at the input in slice order
-- ============================================================================

procedure accept_single(w : word_t; mask : mask_t; depth : depth_t);
var
  a : access_t;
begin
  undefine a;
  a.word   := w;
  a.mask   := mask;
  a.depth  := depth;
  a.first  := false;
  a.second := false;
  a.before := reference[w];
  a.expect := pass_mask(mask, depth, reference[w]);
  reference[w] := merge(a.expect, depth, reference[w]);
  lookup.valid := true;
  lookup.op    := a;
end;

procedure accept_boundary(w : word_t; mask1 : mask_t; depth1 : depth_t; depth2 : depth_t);
var
  a     : access_t;
  pass1 : mask_t;
  pass2 : mask_t;
begin
  undefine a;
  a.word   := w;
  a.mask   := mask1;
  a.depth  := depth1;
  a.first  := true;
  a.second := false;
  a.before := reference[w];
  pass1    := pass_mask(mask1, depth1, reference[w]);
  a.expect := pass1;
  reference[w] := merge(pass1, depth1, reference[w]);
  lookup.valid := true;
  lookup.op    := a;

  undefine a;
  a.word   := w;
  a.mask   := FULL_MASK - mask1;
  a.depth  := depth2;
  a.first  := false;
  a.second := true;
  a.before := reference[w];
  pass2    := pass_mask(FULL_MASK - mask1, depth2, reference[w]);
  a.expect := pass1 + pass2;
  reference[w] := merge(pass2, depth2, reference[w]);
  pending.valid := true;
  pending.op    := a;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure clock();
var
  c_valid   : boolean;
  c_word    : word_t;
  c_has     : boolean;
  c_merged  : data_t;
  c_write   : boolean;
  c_pass    : mask_t;
  read_bank : array [bank_t] of boolean;
  stall     : boolean;
  to_cstage    : stage_t;
  to_dstage    : stage_t;
  found     : boolean;
begin
  -- compare and select
  c_valid := cstage.valid;
  c_has   := false;
  c_write := false;
  undefine c_word;
  undefine c_merged;
  undefine c_pass;
  if c_valid then
    alias a : cstage.op do
      c_word := a.word;
      if a.shortcut = REJECT then
        c_pass := 0;
      elsif a.shortcut = ACCEPT then
        c_pass   := FULL_MASK;
        c_merged := merge(FULL_MASK, a.depth, clear_word());
        c_has    := true;
      else
        c_pass   := pass_mask(a.mask, a.depth, a.data);
        c_merged := merge(c_pass, a.depth, a.data);
        c_has    := true;
      end;
      if a.second then
        if c_pass + a.pass1 != a.expect then
          error "boundary quad pass mask differs from the sequential reference";
        end;
        c_write := c_pass + a.pass1 != 0;
      else
        if c_pass != a.expect then
          error "pass mask differs from the sequential reference";
        end;
        c_write := !a.first & c_pass != 0;
      end;
    end;
  end;

  -- SRAM data and forward
  undefine to_cstage;
  to_cstage.valid := false;
  if dstage.valid then
    to_cstage.valid := true;
    to_cstage.op    := dstage.op;
    alias a : to_cstage.op do
      if a.second & !a.solo then
        if !(c_valid & cstage.op.first & c_word = a.word) then
          error "second access of a boundary quad lost its first half";
        end;
        a.pass1 := c_pass;
      end;
      if a.shortcut = NO_SHORTCUT then
        if C_FORWARD & c_valid & c_word = a.word & c_has then
          a.data := c_merged;
        elsif buffer_hit(a.word) then
          a.data := buffer_data(a.word);
        elsif a.cleared then
          a.data := clear_word();
        elsif a.read then
          a.data := a.sram;
        else
          error "access reached the forward mux with no data source";
        end;
        if a.data != a.before then
          error "read did not see the latest write of its word";
        end;
      end;
    end;
  end;

  -- tile and clear lookup, read issue
  stall := lookup_stalls();
  read_bank[0] := false;
  read_bank[1] := false;
  undefine to_dstage;
  to_dstage.valid := false;
  if lookup.valid & !stall then
    to_dstage.valid := true;
    to_dstage.op    := lookup.op;
    alias a : to_dstage.op do
      a.shortcut := decide_shortcut(a);
      a.read     := needs_read(a);
      a.cleared  := cleared[a.word];
      -- a rejected first half passes nothing, so the second half needs no forward
      if a.second then
        a.solo := true;
        if dstage.valid then
          if dstage.op.first & dstage.op.word = a.word & dstage.op.shortcut != REJECT then
            a.solo := false;
          end;
        end;
        if a.solo then
          a.pass1 := 0;
        end;
      end;
      if a.read then
        a.sram := sram[a.word];
        read_bank[bank_of(a.word)] := true;
      end;
    end;
  end;

  -- write buffer drain, one write per bank in a cycle without a read
  for b : bank_t do
    if !read_bank[b] & wbuf[b].count > 0 then
      sram[wbuf[b].slot[0].word] := wbuf[b].slot[0].data;
      for i := 0 to WB_DEPTH-1 do
        if i + 1 < wbuf[b].count then
          wbuf[b].slot[i] := wbuf[b].slot[i+1];
        else
          undefine wbuf[b].slot[i];
        end;
      end;
      wbuf[b].count := wbuf[b].count - 1;
    end;
  end;

  -- write, tile and clear update from compare and select
  if c_write then
    alias b : wbuf[bank_of(c_word)] do
      found := false;
      for i := 0 to WB_DEPTH-1 do
        if i < b.count then
          if b.slot[i].word = c_word then
            b.slot[i].data := c_merged;
            found := true;
          end;
        end;
      end;
      if !found then
        if b.count = WB_DEPTH then
          error "write buffer overflow";
        end;
        b.slot[b.count].word := c_word;
        b.slot[b.count].data := c_merged;
        b.count := b.count + 1;
      end;
    end;
    cleared[c_word] := false;
    for i : sample_t do
      if c_merged[i] < tile[tile_of(c_word)].low then
        tile[tile_of(c_word)].low := c_merged[i];
      end;
      if c_merged[i] > tile[tile_of(c_word)].high then
        tile[tile_of(c_word)].high := c_merged[i];
      end;
    end;
  end;

  -- advance
  cstage := to_cstage;
  dstage := to_dstage;
  if !stall then
    lookup.valid := false;
    undefine lookup.op;
    if pending.valid then
      lookup := pending;
      pending.valid := false;
      undefine pending.op;
    end;
  end;
end;

-- Bin end: wait until every access is complete and both buffers are drained
function memory_matches() : boolean;
var
  d : data_t;
begin
  for w : word_t do
    d := visible(w);
    if d != reference[w] then
      return false;
    end;
  end;
  return true;
end;

procedure resolve();
begin
  if !memory_matches() then
    error "resolved word differs from the sequential reference";
  end;
  for w : word_t do
    cleared[w]   := true;
    sram[w]      := clear_word();
    reference[w] := clear_word();
  end;
  for t : tile_t do
    tile[t].low  := CLEAR_DEPTH;
    tile[t].high := CLEAR_DEPTH;
  end;
  binend_wait := false;
  quads       := 0;
end;

function drained() : boolean;
begin
  return !lookup.valid & !dstage.valid & !cstage.valid & !pending.valid
         & wbuf[0].count = 0 & wbuf[1].count = 0;
end;

-- ============================================================================
-- Initial state
-- ============================================================================

startstate
begin
  for w : word_t do
    sram[w]      := clear_word();
    cleared[w]   := true;
    reference[w] := clear_word();
  end;
  for t : tile_t do
    tile[t].low  := CLEAR_DEPTH;
    tile[t].high := CLEAR_DEPTH;
  end;
  undefine wbuf;
  for b : bank_t do
    wbuf[b].count := 0;
  end;
  undefine lookup;
  undefine dstage;
  undefine cstage;
  undefine pending;
  lookup.valid  := false;
  dstage.valid  := false;
  cstage.valid  := false;
  pending.valid := false;
  binend_wait   := false;
  quads         := 0;
end;

-- ============================================================================
-- Cycle rules, one per input choice
-- ============================================================================

rule "cycle, input idle"
  !(binend_wait & drained())
==>
begin
  clock();
end;

rule "cycle, bin end resolves"
  binend_wait & drained()
==>
begin
  resolve();
end;

rule "cycle, bin end arrives"
  input_open()
==>
begin
  clock();
  binend_wait := true;
end;

-- Inputs: a one-sample quad at depth 0 or 1, a full quad at depth 0, 1 or 2
-- (2 is rejected by hierarchical-Z), and a boundary quad with sample 0 on the
-- first plane
ruleset w : word_t do
  ruleset mask : 1..FULL_MASK do
    ruleset depth : depth_t do
      rule "cycle, quad arrives"
        mask != 2 & (mask = FULL_MASK | depth < CLEAR_DEPTH)
        & quads < BIN_QUADS & input_open()
      ==>
      begin
        quads := quads + 1;
        clock();
        accept_single(w, mask, depth);
      end;
    end;
  end;
end;

ruleset w : word_t do
  ruleset depth1 : 0..1 do
    rule "cycle, boundary quad arrives"
      quads < BIN_QUADS & input_open()
    ==>
    begin
      quads := quads + 1;
      clock();
      accept_boundary(w, 1, depth1, 1 - depth1);
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function tile_bounds(w : word_t) : boolean;
var
  d : data_t;
begin
  d := visible(w);
  for i : sample_t do
    if d[i] < tile[tile_of(w)].low | d[i] > tile[tile_of(w)].high then
      return false;
    end;
  end;
  return true;
end;

invariant "tile minimum and maximum bound every stored depth"
  forall w : word_t do
    tile_bounds(w)
  end;

invariant "memory equals the sequential reference when the slice is empty"
  (!lookup.valid & !dstage.valid & !cstage.valid & !pending.valid)
  -> memory_matches();

liveness "every bin end resolves"
  !binend_wait & drained();
