-- =============================================================================
-- merge.m
-- One bank merge pipeline, cycle by cycle
-- =============================================================================

const
  WORDS        : 2;
  BITS         : 2;
  BUFFER_DEPTH : 2;
  BYPASS       : true;

  PROBE_NONE   : WORDS * BITS;
  SPARSE_OPS   : WORDS * BITS;
  DENSE_VALUES : 4;
  OP_NONE      : SPARSE_OPS + WORDS * DENSE_VALUES;

type
  addr_t  : 0..WORDS-1;
  bit_t   : 0..BITS-1;
  word_t  : array [bit_t] of boolean;
  kind_t  : enum { UNTOUCHED, SPARSE, DENSE };

  write_t : record
    addr : addr_t;
    data : word_t;
  end;

  buffer_t : record
    count : 0..BUFFER_DEPTH;
    entry : array [0..BUFFER_DEPTH-1] of write_t;
  end;

var
  -- SRAM, single port with registered read data
  mem          : array [addr_t] of word_t;
  dout         : word_t;

  -- merge read in flight (data in dout this cycle)
  rd_valid     : boolean;
  rd_addr      : addr_t;
  rd_bit       : bit_t;

  -- write buffer
  wbuf         : buffer_t;

  -- probe read in flight
  pr_valid     : boolean;
  pr_addr      : addr_t;
  pr_bit       : bit_t;
  pr_exact     : boolean;
  pr_checked   : boolean;
  pr_expect    : boolean;

  -- clear sweep
  clear_pending : boolean;
  sweep_active  : boolean;
  sweep_addr    : addr_t;

  -- reference
  ref          : array [addr_t] of word_t;
  kind         : array [addr_t] of kind_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function word_or(a : word_t; b : word_t) : word_t;
var w : word_t;
begin
  for j : bit_t do
    w[j] := a[j] | b[j];
  end;
  return w;
end;

function dense_word(value : 0..DENSE_VALUES-1) : word_t;
var w : word_t;
begin
  for j : bit_t do
    w[j] := (value / (j = 0 ? 1 : 2)) % 2 = 1;
  end;
  return w;
end;

function zero_word() : word_t;
var w : word_t;
begin
  for j : bit_t do
    w[j] := false;
  end;
  return w;
end;

-- A merge op to this word is past acceptance but not yet in the SRAM
function in_flight(a : addr_t) : boolean;
begin
  return (rd_valid & rd_addr = a)
       | exists j : 0..BUFFER_DEPTH-1 do j < wbuf.count & wbuf.entry[j].addr = a end;
end;

function pipeline_idle() : boolean;
begin
  return !rd_valid & wbuf.count = 0;
end;

-- -----------------------------------------------------------------------------
-- Reset: the image has been swept
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine dout;
  undefine rd_addr;
  undefine rd_bit;
  undefine wbuf;
  undefine pr_addr;
  undefine pr_bit;
  undefine pr_exact;
  undefine pr_checked;
  undefine pr_expect;
  undefine sweep_addr;
  for a : addr_t do
    mem[a]  := zero_word();
    ref[a]  := zero_word();
    kind[a] := UNTOUCHED;
  end;
  rd_valid      := false;
  wbuf.count    := 0;
  pr_valid      := false;
  clear_pending := false;
  sweep_active  := false;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

ruleset probe : 0..PROBE_NONE; op : 0..OP_NONE; clear_request : boolean do
  rule "cycle"
    -- environment: words of one frontier are either dense or sparse, one dense write each
    (op < SPARSE_OPS -> kind[op / BITS] != DENSE)
    & (op >= SPARSE_OPS & op < OP_NONE -> kind[(op - SPARSE_OPS) / DENSE_VALUES] = UNTOUCHED)
    & (clear_request -> !clear_pending & !sweep_active)
    -- rule 1: no merge while a clear is pending or running
    & (op < OP_NONE -> !clear_pending & !sweep_active)
    -- sparse read needs the port and a write buffer slot for its result
    & (op < SPARSE_OPS -> probe = PROBE_NONE & wbuf.count = 0 & !sweep_active)
    -- dense word goes straight to the write buffer
    & (op >= SPARSE_OPS & op < OP_NONE -> wbuf.count + (rd_valid ? 1 : 0) + 1 <= BUFFER_DEPTH)
  ==>
  var next_dout  : word_t;
      merged     : word_t;
      read_data  : word_t;
      write_port : boolean;
      a          : addr_t;
      b          : bit_t;
      w          : write_t;
      drained    : boolean;
  begin
    undefine next_dout;
    undefine merged;
    write_port := false;
    drained    := false;

    -- probe result
    if pr_valid then
      if pr_checked then
        assert dout[pr_bit] -> pr_expect "probe reads a bit that was never merged";
        if pr_exact then
          assert dout[pr_bit] = pr_expect "probe misses a merged bit";
        end;
      end;
      pr_valid := false;
      undefine pr_addr;
      undefine pr_bit;
      undefine pr_exact;
      undefine pr_checked;
      undefine pr_expect;
    end;

    -- read-modify-write data stage, with bypass from the write buffer
    if rd_valid then
      read_data := dout;
      for j : 0..BUFFER_DEPTH-1 do
        if j < wbuf.count then
          if BYPASS & wbuf.entry[j].addr = rd_addr then
            read_data := word_or(read_data, wbuf.entry[j].data);
          end;
        end;
      end;
      merged := read_data;
      merged[rd_bit] := true;
    end;

    -- port: probe, then write buffer, then sweep, then merge read
    if probe < PROBE_NONE then
      a := probe / BITS;
      b := probe % BITS;
      next_dout  := mem[a];
      pr_valid   := true;
      pr_addr    := a;
      pr_bit     := b;
      pr_checked := !sweep_active;
      pr_exact   := !in_flight(a);
      pr_expect  := ref[a][b];
    elsif wbuf.count > 0 then
      mem[wbuf.entry[0].addr] := wbuf.entry[0].data;
      drained := true;
    elsif sweep_active then
      mem[sweep_addr] := zero_word();
      if sweep_addr = WORDS-1 then
        sweep_active := false;
        undefine sweep_addr;
      else
        sweep_addr := sweep_addr + 1;
      end;
    elsif op < SPARSE_OPS then
      next_dout := mem[op / BITS];
    end;

    -- write buffer update
    if drained then
      for j : 0..BUFFER_DEPTH-1 do
        if j + 1 < wbuf.count then
          wbuf.entry[j] := wbuf.entry[j+1];
        end;
      end;
      undefine wbuf.entry[wbuf.count-1];
      wbuf.count := wbuf.count - 1;
    end;
    if rd_valid then
      w.addr := rd_addr;
      w.data := merged;
      wbuf.entry[wbuf.count] := w;
      wbuf.count := wbuf.count + 1;
      rd_valid := false;
      undefine rd_addr;
      undefine rd_bit;
    end;

    -- merge acceptance, the reference follows it
    if op < SPARSE_OPS then
      a := op / BITS;
      b := op % BITS;
      rd_valid := true;
      rd_addr  := a;
      rd_bit   := b;
      ref[a][b] := true;
      kind[a]   := SPARSE;
    elsif op < OP_NONE then
      a := (op - SPARSE_OPS) / DENSE_VALUES;
      w.addr := a;
      w.data := dense_word((op - SPARSE_OPS) % DENSE_VALUES);
      wbuf.entry[wbuf.count] := w;
      wbuf.count := wbuf.count + 1;
      ref[a]  := word_or(ref[a], w.data);
      kind[a] := DENSE;
    end;

    -- clear: pending until the pipeline drains, then a sweep of every word
    if clear_request then
      clear_pending := true;
    end;
    if clear_pending & pipeline_idle() & op = OP_NONE then
      clear_pending := false;
      sweep_active  := true;
      sweep_addr    := 0;
      for k : addr_t do
        ref[k]  := zero_word();
        kind[k] := UNTOUCHED;
      end;
    end;

    dout := next_dout;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "memory equals the merged reference when the pipeline is idle"
  (pipeline_idle() & !sweep_active) -> forall a : addr_t do mem[a] = ref[a] end;

invariant "memory holds no bit outside the reference"
  !sweep_active ->
    forall a : addr_t do forall j : bit_t do mem[a][j] -> ref[a][j] end end;

invariant "write buffer holds no bit outside the reference"
  forall j : 0..BUFFER_DEPTH-1 do
    j < wbuf.count ->
      forall k : bit_t do wbuf.entry[j].data[k] -> ref[wbuf.entry[j].addr][k] end
  end;

invariant "swept image is empty"
  (!sweep_active & pipeline_idle() & forall a : addr_t do kind[a] = UNTOUCHED end)
    -> forall a : addr_t do forall j : bit_t do !mem[a][j] end end;

cover "bypass of a write still in the buffer"
  rd_valid & exists j : 0..BUFFER_DEPTH-1 do j < wbuf.count & wbuf.entry[j].addr = rd_addr end;

cover "two writes to one word in the buffer"
  wbuf.count = 2 & wbuf.entry[0].addr = wbuf.entry[1].addr;

cover "probe stalls a buffered write"
  pr_valid & wbuf.count > 0;
