-- =============================================================================
-- exchange.m
-- Frontier exchange messages, three chips on a ring
-- =============================================================================

const
  CHIPS        : 3;
  BANKS        : 2;
  LINK_DEPTH   : 1;
  FIFO_DEPTH   : 1;
  PIPE_DEPTH   : 2;
  BUNDLE_DEPTH : 2;
  PROBED_CHIPS : 1;
  EARLY_CHIPS  : 1;
  TAGS         : 4;

  -- Revision and variant switches
  ECO          : false;
  DUPLICATE    : true;
  FIX_INFLIGHT : false;
  FIX_CLEAR    : false;
  FIX_TAG      : false;
  FIX_RING     : false;

type
  chip_t   : 0..CHIPS-1;
  bank_t   : 0..BANKS-1;
  parity_t : 0..1;
  tag_t    : 0..TAGS-1;
  action_t : enum { WAIT, DROP, MERGE };

  -- The frontier number is a ghost field except in the FIX_TAG variant,
  -- where the ring carries it modulo TAGS.
  flit_t : record
    source    : chip_t;
    frontier  : tag_t;
    last      : boolean;
    paired    : boolean;
    duplicate : boolean;
  end;

  link_t : record
    count : 0..LINK_DEPTH;
    entry : array [0..LINK_DEPTH-1] of flit_t;
  end;

  fifo_t : record
    count : 0..FIFO_DEPTH;
    entry : array [0..FIFO_DEPTH-1] of flit_t;
  end;

  pipe_t : record
    count : 0..PIPE_DEPTH;
    entry : array [0..PIPE_DEPTH-1] of flit_t;
  end;

  bundle_t : record
    level     : tag_t;
    level_end : boolean;
    pending   : array [bank_t] of boolean;
  end;

  bundles_t : record
    count : 0..BUNDLE_DEPTH;
    entry : array [0..BUNDLE_DEPTH-1] of bundle_t;
  end;

  mask_t : array [chip_t] of boolean;

  chip_state_t : record
    -- ring link into this chip
    link         : link_t;

    -- own injection and fetcher
    level        : tag_t;
    prev_retired : boolean;
    ahead        : boolean;
    early_sent   : boolean;
    bundle_sent  : boolean;
    repeat_next  : boolean;
    repeat_tag   : tag_t;

    -- slice
    fifo         : fifo_t;
    pipe         : pipe_t;
    mask         : array [parity_t] of mask_t;
    level_ended  : array [parity_t] of boolean;
    bundles      : bundles_t;
    dup_count    : 0..1;

    -- ghost state
    image        : array [parity_t] of tag_t;
    early_merged : array [parity_t] of mask_t;
  end;

var
  chip     : array [chip_t] of chip_state_t;
  dup_used : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function next_chip(c : chip_t) : chip_t;
begin
  return (c + 1) % CHIPS;
end;

function bank_of(c : chip_t) : bank_t;
begin
  return (c * BANKS) / CHIPS;
end;

function parity(t : tag_t) : parity_t;
begin
  return t % 2;
end;

function plus(t : tag_t; n : 0..TAGS) : tag_t;
begin
  return (t + n) % TAGS;
end;

function full(m : mask_t) : boolean;
begin
  return forall c : chip_t do m[c] end;
end;

function bank_done(m : mask_t; k : bank_t) : boolean;
begin
  return forall c : chip_t do bank_of(c) = k -> m[c] end;
end;

-- Last flits already past the head count as written for the head rules
function head_mask(i : chip_t; p : parity_t) : mask_t;
var m : mask_t;
begin
  m := chip[i].mask[p];
  if FIX_INFLIGHT then
    for j := 0 to PIPE_DEPTH-1 do
      if j < chip[i].pipe.count then
        if chip[i].pipe.entry[j].last & parity(chip[i].pipe.entry[j].frontier) = p then
          m[chip[i].pipe.entry[j].source] := true;
        end;
      end;
    end;
  end;
  return m;
end;

-- Rule 1: a clear of p is pending or in progress
function clear_busy(i : chip_t; p : parity_t) : boolean;
begin
  return chip[i].level_ended[p];
end;

-- Image usable by probes of parity p
function image_open(i : chip_t; p : parity_t) : boolean;
begin
  if FIX_CLEAR then
    return !clear_busy(i, p);
  else
    return true;
  end;
end;

function probe_enable(i : chip_t; k : bank_t; p : parity_t) : boolean;
begin
  if ECO then
    return image_open(i, p) & bank_done(chip[i].mask[p], k);
  else
    return image_open(i, p) & full(chip[i].mask[p]);
  end;
end;

function frontier_done(i : chip_t; p : parity_t) : boolean;
begin
  return image_open(i, p) & full(chip[i].mask[p]);
end;

function room(i : chip_t) : boolean;
begin
  return chip[next_chip(i)].link.count < LINK_DEPTH & chip[i].fifo.count < FIFO_DEPTH;
end;

-- Own flits enter only behind an empty receive link, which keeps a hole in the ring
function inject_room(i : chip_t) : boolean;
begin
  return room(i) & (FIX_RING -> chip[i].link.count = 0);
end;

-- Oldest bundle with a read pending in bank k, or BUNDLE_DEPTH
function oldest_read(i : chip_t; k : bank_t) : 0..BUNDLE_DEPTH;
begin
  for j := 0 to BUNDLE_DEPTH-1 do
    if j < chip[i].bundles.count then
      if chip[i].bundles.entry[j].pending[k] then
        return j;
      end;
    end;
  end;
  return BUNDLE_DEPTH;
end;

-- -----------------------------------------------------------------------------
-- Queue operations
-- -----------------------------------------------------------------------------

procedure link_push(var q : link_t; f : flit_t);
begin
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure link_pop(var q : link_t);
begin
  for j := 0 to LINK_DEPTH-1 do
    if j + 1 < LINK_DEPTH then
      q.entry[j] := q.entry[j+1];
    end;
  end;
  undefine q.entry[LINK_DEPTH-1];
  q.count := q.count - 1;
end;

procedure fifo_push(var q : fifo_t; f : flit_t);
begin
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure fifo_pop(var q : fifo_t);
begin
  for j := 0 to FIFO_DEPTH-1 do
    if j + 1 < FIFO_DEPTH then
      q.entry[j] := q.entry[j+1];
    end;
  end;
  undefine q.entry[FIFO_DEPTH-1];
  q.count := q.count - 1;
end;

procedure pipe_push(var q : pipe_t; f : flit_t);
begin
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure pipe_pop(var q : pipe_t);
begin
  for j := 0 to PIPE_DEPTH-1 do
    if j + 1 < PIPE_DEPTH then
      q.entry[j] := q.entry[j+1];
    end;
  end;
  undefine q.entry[PIPE_DEPTH-1];
  q.count := q.count - 1;
end;

procedure bundle_push(var q : bundles_t; b : bundle_t);
begin
  q.entry[q.count] := b;
  q.count := q.count + 1;
end;

procedure bundle_pop(var q : bundles_t);
begin
  for j := 0 to BUNDLE_DEPTH-1 do
    if j + 1 < BUNDLE_DEPTH then
      q.entry[j] := q.entry[j+1];
    end;
  end;
  undefine q.entry[BUNDLE_DEPTH-1];
  q.count := q.count - 1;
end;

-- Accepted on rx: merged always, forwarded unless the next chip sent it
procedure receive(i : chip_t; f : flit_t);
begin
  if f.source != next_chip(i) then
    link_push(chip[next_chip(i)].link, f);
  end;
  fifo_push(chip[i].fifo, f);
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for i : chip_t do
    undefine chip[i];
    chip[i].link.count    := 0;
    chip[i].level         := 0;
    chip[i].prev_retired  := true;
    chip[i].ahead         := false;
    chip[i].early_sent    := false;
    chip[i].bundle_sent   := false;
    chip[i].repeat_next   := false;
    chip[i].fifo.count    := 0;
    chip[i].pipe.count    := 0;
    chip[i].bundles.count := 0;
    chip[i].dup_count     := 0;
    for p : parity_t do
      for c : chip_t do
        chip[i].mask[p][c]         := false;
        chip[i].early_merged[p][c] := false;
      end;
      chip[i].level_ended[p] := false;
      chip[i].image[p]       := p;
    end;
  end;
  dup_used := false;
end;

-- -----------------------------------------------------------------------------
-- Source chip: injection on its own rx
-- -----------------------------------------------------------------------------

ruleset i : chip_t; last : boolean; repeat : boolean do
  rule "inject"
    !chip[i].repeat_next & inject_room(i)
    & (last -> (!chip[i].ahead & chip[i].prev_retired))
    & (!last -> (i >= CHIPS - EARLY_CHIPS & !chip[i].early_sent & !repeat))
    & (repeat -> (DUPLICATE & !dup_used))
  ==>
  var f : flit_t;
  begin
    f.source    := i;
    f.frontier  := plus(chip[i].level, chip[i].ahead ? 1 : 0);
    f.last      := last;
    f.paired    := last & chip[i].early_sent;
    f.duplicate := false;
    if !last then
      undefine f.paired;
    end;
    receive(i, f);

    if last then
      chip[i].ahead      := true;
      chip[i].early_sent := false;
      if repeat then
        dup_used             := true;
        chip[i].repeat_next  := true;
        chip[i].repeat_tag   := f.frontier;
      end;
    else
      chip[i].early_sent := true;
    end;
  end;
end;

-- The environment error: the last flit is sent a second time
ruleset i : chip_t do
  rule "inject duplicate"
    chip[i].repeat_next & inject_room(i)
  ==>
  var f : flit_t;
  begin
    f.source    := i;
    f.frontier  := chip[i].repeat_tag;
    f.last      := true;
    f.duplicate := true;
    undefine f.paired;
    receive(i, f);
    chip[i].repeat_next := false;
    undefine chip[i].repeat_tag;
  end;
end;

-- -----------------------------------------------------------------------------
-- Ring: upstream link into rx
-- -----------------------------------------------------------------------------

ruleset i : chip_t do
  rule "accept from link"
    chip[i].link.count > 0 & room(i)
  ==>
  var f : flit_t;
  begin
    f := chip[i].link.entry[0];
    link_pop(chip[i].link);
    receive(i, f);
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice merge engine: head of the flit FIFO
-- -----------------------------------------------------------------------------

-- Rules 1 to 4 at the head of the flit FIFO
function head_action(i : chip_t) : action_t;
var f : flit_t;
    p : parity_t;
    m : mask_t;
begin
  f := chip[i].fifo.entry[0];
  p := parity(f.frontier);
  m := head_mask(i, p);

  if !f.duplicate
     & f.frontier != chip[i].image[p] & f.frontier != plus(chip[i].image[p], 2) then
    error "flit of an unexpected frontier";
  end;

  if clear_busy(i, p) then
    return WAIT;
  end;

  if FIX_TAG then
    if f.frontier = chip[i].image[p] then
      return m[f.source] ? DROP : MERGE;
    elsif full(m) then
      return WAIT;
    else
      return DROP;
    end;
  end;

  if full(m) then
    return WAIT;
  elsif m[f.source] then
    return DROP;
  else
    return MERGE;
  end;
end;

ruleset i : chip_t do
  rule "head drop"
    chip[i].fifo.count > 0 & head_action(i) = DROP
  ==>
  var f : flit_t;
  begin
    f := chip[i].fifo.entry[0];
    assert f.duplicate "flit of a live frontier dropped";
    if f.last then
      chip[i].dup_count := chip[i].dup_count + 1;
    end;
    fifo_pop(chip[i].fifo);
  end;

  rule "head merge"
    chip[i].fifo.count > 0 & chip[i].pipe.count < PIPE_DEPTH & head_action(i) = MERGE
  ==>
  var f : flit_t;
  begin
    f := chip[i].fifo.entry[0];
    assert !f.duplicate "duplicate last flit merged";
    assert f.frontier = chip[i].image[parity(f.frontier)] "flit merged into the image of another frontier";
    pipe_push(chip[i].pipe, f);
    fifo_pop(chip[i].fifo);
  end;
end;

-- Data written: the completion mask follows the write
ruleset i : chip_t do
  rule "write"
    chip[i].pipe.count > 0
  ==>
  var f : flit_t;
      p : parity_t;
  begin
    f := chip[i].pipe.entry[0];
    p := parity(f.frontier);
    pipe_pop(chip[i].pipe);

    assert f.frontier = chip[i].image[p] "write into the image of another frontier";
    assert !probe_enable(i, bank_of(f.source), p) "merge writes a bank that probes read";
    if f.last then
      assert !chip[i].mask[p][f.source] "last flit written twice";
      assert f.paired = chip[i].early_merged[p][f.source] "flit of the frontier lost";
      chip[i].mask[p][f.source] := true;
    else
      assert !chip[i].early_merged[p][f.source] "flit written twice";
      chip[i].early_merged[p][f.source] := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice clear of image p
-- -----------------------------------------------------------------------------

ruleset i : chip_t; p : parity_t do
  rule "clear"
    chip[i].level_ended[p] & full(chip[i].mask[p])
  ==>
  begin
    assert forall j : 0..BUNDLE_DEPTH-1 do
             j < chip[i].bundles.count ->
               (parity(chip[i].bundles.entry[j].level) = p ->
                  chip[i].bundles.entry[j].level != chip[i].image[p])
           end
      "image cleared while probes of its level are outstanding";
    for c : chip_t do
      chip[i].mask[p][c]         := false;
      chip[i].early_merged[p][c] := false;
    end;
    chip[i].level_ended[p] := false;
    chip[i].image[p]       := plus(chip[i].image[p], 2);
  end;
end;

-- -----------------------------------------------------------------------------
-- Fetcher and probes
-- -----------------------------------------------------------------------------

ruleset i : chip_t do
  rule "issue bundle"
    i < PROBED_CHIPS & !chip[i].bundle_sent & chip[i].bundles.count < BUNDLE_DEPTH
  ==>
  var b : bundle_t;
  begin
    b.level     := chip[i].level;
    b.level_end := false;
    for k : bank_t do
      b.pending[k] := true;
    end;
    bundle_push(chip[i].bundles, b);
    chip[i].bundle_sent := true;
  end;
end;

ruleset i : chip_t do
  rule "issue level end"
    i < PROBED_CHIPS
    & frontier_done(i, parity(chip[i].level)) & chip[i].bundles.count < BUNDLE_DEPTH
  ==>
  var b : bundle_t;
  begin
    assert chip[i].image[parity(chip[i].level)] = chip[i].level
      "level end on an image of another frontier";
    assert chip[i].ahead "level ends before the own frontier was sent";
    b.level     := chip[i].level;
    b.level_end := true;
    for k : bank_t do
      b.pending[k] := false;
    end;
    bundle_push(chip[i].bundles, b);
    chip[i].level        := plus(chip[i].level, 1);
    chip[i].prev_retired := false;
    chip[i].ahead        := false;
    chip[i].bundle_sent  := false;
  end;
end;

ruleset i : chip_t; k : bank_t do
  rule "bank read"
    oldest_read(i, k) < BUNDLE_DEPTH
    & probe_enable(i, k, parity(chip[i].bundles.entry[oldest_read(i, k)].level))
  ==>
  var j : 0..BUNDLE_DEPTH-1;
      p : parity_t;
  begin
    j := oldest_read(i, k);
    p := parity(chip[i].bundles.entry[j].level);
    assert chip[i].image[p] = chip[i].bundles.entry[j].level "probe reads the image of another frontier";
    assert bank_done(chip[i].mask[p], k) "probe reads an unreleased bank";
    if !ECO then
      assert full(chip[i].mask[p]) "probe reads an incomplete image";
    end;
    chip[i].bundles.entry[j].pending[k] := false;
  end;
end;

-- Chips without probes end and retire a level in one step
ruleset i : chip_t do
  rule "level end without probes"
    i >= PROBED_CHIPS & frontier_done(i, parity(chip[i].level))
  ==>
  var p : parity_t;
  begin
    p := parity(chip[i].level);
    assert chip[i].image[p] = chip[i].level "level end on an image of another frontier";
    assert chip[i].ahead "level ends before the own frontier was sent";
    chip[i].level_ended[p] := true;
    chip[i].level          := plus(chip[i].level, 1);
    chip[i].prev_retired   := true;
    chip[i].ahead          := false;
  end;
end;

-- In-order return, retired at the top in the same step
ruleset i : chip_t do
  rule "return"
    chip[i].bundles.count > 0
    & forall k : bank_t do !chip[i].bundles.entry[0].pending[k] end
  ==>
  var b : bundle_t;
      p : parity_t;
  begin
    b := chip[i].bundles.entry[0];
    bundle_pop(chip[i].bundles);
    if b.level_end then
      p := parity(b.level);
      assert chip[i].image[p] = b.level "level end returned for an image of another frontier";
      assert plus(b.level, 1) = chip[i].level "level end returned out of order";
      chip[i].level_ended[p] := true;
      chip[i].prev_retired   := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "duplicate counted once by every chip"
  (dup_used
   & !(exists i : chip_t do
         chip[i].repeat_next
         | (exists j : 0..LINK_DEPTH-1 do j < chip[i].link.count & chip[i].link.entry[j].duplicate end)
         | (exists j : 0..FIFO_DEPTH-1 do j < chip[i].fifo.count & chip[i].fifo.entry[j].duplicate end)
         | (exists j : 0..PIPE_DEPTH-1 do j < chip[i].pipe.count & chip[i].pipe.entry[j].duplicate end)
       end))
  -> forall i : chip_t do chip[i].dup_count = 1 end;
